// ============================================================================
// strand_slice_tb.sv : self-checking testbench of the slice
// ============================================================================
`timescale 1ns / 1ps

module strand_slice_tb;

  import strand_model::*;
  import strand_tb_pkg::*;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================
  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          scan_en;
  logic [20:0]   scan_in;
  logic [20:0]   scan_out;

  logic          in_valid;
  logic [95:0]   in_hdr;
  logic [511:0]  in_data;
  logic [63:0]   in_be;
  logic          in_link;
  logic          in_crd_req;
  logic          in_crd_fill;
  logic          in_crd_link;
  logic          ring_in_valid;
  logic [15:0]   ring_in_data;

  logic          out_valid;
  logic [47:0]   out_hdr;
  logic [511:0]  out_data;
  logic          out_link;
  logic          out_crd;
  logic          out_crd_link;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;

  strand_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_hdr         (in_hdr),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_link        (in_link),
    .in_crd_req     (in_crd_req),
    .in_crd_fill    (in_crd_fill),
    .in_crd_link    (in_crd_link),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .out_valid      (out_valid),
    .out_hdr        (out_hdr),
    .out_data       (out_data),
    .out_link       (out_link),
    .out_crd        (out_crd),
    .out_crd_link   (out_crd_link),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  localparam int ITEM_READ    = 0;
  localparam int ITEM_WRITE   = 1;
  localparam int ITEM_PARTIAL = 2;
  localparam int ITEM_GAP     = 3;
  localparam int ITEM_FILL    = 4;
  localparam int ITEM_OTHER   = 5;

  localparam int EXPECT_ANY   = 0;
  localparam int EXPECT_MISS  = 1;
  localparam int EXPECT_HIT   = 2;

  localparam int DOWN_AT_ONCE    = 0;
  localparam int DOWN_WITHHOLD   = 1;
  localparam int DOWN_RANDOM     = 2;
  localparam int DOWN_FILLS_FIRST = 3;

  localparam int DOWN_SLOTS   = 8;

  typedef struct packed {
    int          kind;
    bit          io;
    line_t       line;
    data_t       data;
    enable_t     enables;
    logic [15:0] id;
    logic [5:0]  tag;
    int          count;
  } item_t;

  typedef struct packed {
    line_t       line;
    bit          io;
    version_t    expected;
    longint      version;
    longint      sent;
    bit          missed;
    int          outcome;
  } read_t;

  typedef struct packed {
    line_t       line;
    logic [15:0] id;
    logic [5:0]  tag;
    bit          io;
    bit          ownership;
    data_t       data;
    longint      ready;
    bit          held;
  } fill_t;

  typedef struct packed {
    line_t       line;
    logic [5:0]  tag;
    logic [15:0] id;
    longint      cycle;
  } request_record_t;

  typedef struct packed {
    line_t       line;
    bit          err;
    data_t       data;
    longint      cycle;
  } writeback_record_t;

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
    longint      cycle;
  } packet_t;

  // Run settings
  string                test_name;
  int                   seed;
  real                  period_ns;
  real                  ring_period_ns;
  longint               cycle_limit;
  bit                   settings_ready = 1'b0;
  int                   max_errors;
  bit                   trace;
  strand_random         rng;
  strand_line_model     lines;
  strand_register_model registers;

  // Time and verdict
  longint  cycle;
  longint  ring_cycle;
  int      errors;
  bit      checks_on;
  bit      ring_checks_on;
  bit      finished;
  event    cycle_done;
  event    ring_done;

  // Resets and links as driven
  bit      rst_n_drive;
  bit      ring_rst_n_drive;
  bit      in_link_drive;
  bit      out_crd_link_drive;
  bit      core_reset_active;
  longint  core_reset_at;
  longint  core_release_at;
  bit      ring_reset_active;
  longint  ring_reset_at;

  // Upstream sender
  item_t   requests[$];
  item_t   probes[$];
  fill_t   fills_ready[$];
  int      request_credits;
  int      fill_credits;
  int      blocked_requests;
  bit      in_loop;
  bit      in_loop_before;
  longint  in_up_since;
  longint  request_credit_log[$];
  longint  fill_credit_log[$];
  bit      noise;
  bit      accept_logging;
  longint  accept_log[$];
  longint  fill_log[$];
  logic [7:0] inject_words;
  bit      inject_armed;
  logic [15:0] next_id;

  // Reads in flight and their results
  read_t   reads[logic [15:0]];
  longint  sent_at[logic [15:0]];
  longint  completed_at[logic [15:0]];
  logic [15:0] completion_order[$];

  // Memory side
  fill_t   memory_pending[$];
  bit      memory_hold;
  int      memory_delay_min;
  int      memory_delay_max;
  bit      miss_tag_busy[4];
  bit      ownership_tag_busy[16];
  bit      ownership_io[line_t];
  request_record_t miss_log[$];
  request_record_t ownership_log[$];
  writeback_record_t writeback_log[$];

  // Downstream receiver
  int      down_slots;
  int      down_mode;
  int      down_chance;
  int      down_granted;
  bit      out_loop;
  longint  messages_seen;
  longint  last_message;

  // Register ring
  logic [16:0] ring_transmit[$];
  packet_t     ring_received[$];
  bit          ring_header_seen;
  logic [15:0] ring_header_hold;
  longint      ring_header_cycle;
  longint      ring_header_sent;
  bit          ring_busy;

  // Background activity
  line_t   recent[$];
  bit      traffic_stop;
  bit      ring_poll_run;
  int      ring_poll_count;
  bit      toggle_run;
  bit      failing[8];

  // Set policy tracking
  strand_set_model set_models[int];
  line_t   expected_victims[int][$];
  int      io_ways_now;
  int      unread_evictions;

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================
  function automatic void error(string text);
    if (finished)
      return;
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    check_error_counters();
    if (ring_received.size() != 0)
      error($sformatf("%0d ring packets nobody asked for", ring_received.size()));
    if (reads.size() != 0)
      error($sformatf("%0d reads never returned", reads.size()));
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    clk = 1'b0;
    wait (settings_ready);
    #(period_ns / 4.0);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (settings_ready);
    #(1.3);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Core clock side: drive at the falling edge, sample a quarter period later
  // ==========================================================================
  function automatic bit credit_allowed();
    case (down_mode)
      DOWN_AT_ONCE:     return 1;
      DOWN_WITHHOLD:    return 0;
      DOWN_RANDOM:      return rng.chance(down_chance);
      DOWN_FILLS_FIRST: return memory_pending.size() == 0 && fills_ready.size() == 0;
      default:          return 1;
    endcase
  endfunction

  function automatic void present(item_t item, bit forced);
    logic [5:0]  offset;
    logic [63:0] junk;
    offset = noise ? rng.next() : 0;
    junk = rng.next();
    in_valid = 1'b1;
    in_data = item.data;
    in_be = item.enables;
    case (item.kind)
      ITEM_READ: begin
        in_hdr = ingress_header(OP_READ, item.io, item.line, item.id, noise ? junk[10:5] : 6'd0, offset);
        in_data = noise ? rng.line_data() : '0;
        in_be = noise ? rng.next() : '0;
      end
      ITEM_WRITE: begin
        in_hdr = ingress_header(OP_WRITE, item.io, item.line, noise ? junk[31:16] : 16'd0, 6'd0, offset);
        in_be = noise ? rng.next() : '1;
      end
      ITEM_PARTIAL:
        in_hdr = ingress_header(OP_PARTIAL, item.io, item.line, noise ? junk[31:16] : 16'd0, 6'd0, offset);
      ITEM_OTHER:
        in_hdr = ingress_header(item.count, item.io, item.line, item.id, 6'd0, offset);
      default: begin
        in_hdr = ingress_header(OP_FILL, item.io, item.line, item.id, item.tag, offset);
        in_be = noise ? rng.next() : '0;
      end
    endcase
    if (noise)
      in_hdr = with_spare_bits(in_hdr, rng.next());
    if (trace && (forced || item.kind == ITEM_FILL))
      $display("%0d in  %h %h %h%0s", cycle, in_hdr, in_be, in_data[63:0], forced ? " (loop down)" : "");
    if (forced)
      return;
    if (item.kind == ITEM_FILL) begin
      if (accept_logging)
        fill_log.push_back(cycle);
      return;
    end
    if (trace)
      $display("%0d in  %h %h %h", cycle, in_hdr, in_be, in_data[63:0]);
    if (accept_logging)
      accept_log.push_back(cycle);
    accept(item);
  endfunction

  // The model takes each request in the cycle in which the slice accepts it.
  function automatic void accept(item_t item);
    read_t entry;
    case (item.kind)
      ITEM_READ: begin
        entry = reads[item.id];
        entry.expected = lines.current(item.line);
        entry.version = lines.newest_index(item.line);
        entry.sent = cycle;
        reads[item.id] = entry;
        sent_at[item.id] = cycle;
      end
      ITEM_WRITE: begin
        lines.write(item.line, item.data, '1);
        if (inject_armed) begin
          lines.lose_words(item.line, inject_words);
          inject_armed = 0;
        end
      end
      ITEM_PARTIAL: begin
        lines.write(item.line, item.data, item.enables);
        if (!ownership_io.exists(item.line))
          ownership_io[item.line] = item.io;
      end
      default: ;
    endcase
  endfunction

  function automatic void drive_core();
    fill_t fill;
    item_t item;
    bit    link_now;
    bit    gap_now;
    rst_n = rst_n_drive;
    in_link = in_link_drive;
    out_crd_link = out_crd_link_drive;
    in_valid = 1'b0;
    in_hdr = '0;
    in_data = '0;
    in_be = '0;
    out_crd = 1'b0;

    // Ingress message
    link_now = in_link_drive && in_crd_link === 1'b1;
    gap_now = 0;
    if (requests.size() != 0 && requests[0].kind == ITEM_GAP) begin
      gap_now = 1;
      if (requests[0].count <= 1)
        void'(requests.pop_front());
      else
        requests[0].count--;
    end
    if (!link_now && probes.size() != 0) begin
      present(probes.pop_front(), 1);
    end else if (link_now && fills_ready.size() != 0 && fill_credits > 0) begin
      fill = fills_ready.pop_front();
      item = '0;
      item.kind = ITEM_FILL;
      item.io = fill.io;
      item.line = fill.line;
      item.data = fill.data;
      item.id = fill.id;
      item.tag = fill.tag;
      fill_credits--;
      present(item, 0);
      if (fill.ownership)
        ownership_tag_busy[fill.tag[3:0]] = 0;
      else
        miss_tag_busy[fill.tag[1:0]] = 0;
    end else if (link_now && !gap_now && requests.size() != 0 && request_credits > 0) begin
      request_credits--;
      present(requests.pop_front(), 0);
    end

    // Downstream credit
    if (out_link === 1'b1 && out_crd_link_drive && down_granted < down_slots && credit_allowed())
      out_crd = 1'b1;
  endfunction

  function automatic void take_read_data();
    logic [15:0] id;
    read_t entry;
    string why;
    id = out_hdr[19:4];
    if (out_hdr[47:21] != 0)
      error($sformatf("read data header has unused bits set: %h", out_hdr));
    if (!reads.exists(id)) begin
      error($sformatf("read data for id %h, which no read is waiting for", id));
      return;
    end
    entry = reads[id];
    if (out_hdr[20] != entry.missed)
      error($sformatf("read %h of line %h: filled is %b but a miss request was %0s", id, entry.line,
                      out_hdr[20], entry.missed ? "sent" : "not sent"));
    if (entry.outcome == EXPECT_MISS && !entry.missed)
      error($sformatf("read %h of line %h hit, the line should be absent", id, entry.line));
    if (entry.outcome == EXPECT_HIT && entry.missed)
      error($sformatf("read %h of line %h missed, the line should be present", id, entry.line));
    why = compare_version(entry.expected, out_data, out_hdr[3]);
    if (why != "")
      error($sformatf("read %h of line %h sent in cycle %0d: %s\n  expected %h\n  received %h", id, entry.line,
                      entry.sent, why, entry.expected.data, out_data));
    lines.settle_line(entry.line, entry.version);
    completed_at[id] = cycle;
    completion_order.push_back(id);
    reads.delete(id);
  endfunction

  function automatic void take_miss();
    line_t       line;
    logic [5:0]  tag;
    logic [15:0] id;
    read_t       entry;
    fill_t       fill;
    request_record_t record;
    string       why;
    line = out_hdr[41:4];
    tag = out_hdr[47:42];
    id = out_data[15:0];
    if (out_hdr[3] != 0 || out_data[511:16] != 0)
      error($sformatf("miss request of line %h has unused bits set", line));
    if (tag[5:2] != 0 || miss_tag_busy[tag[1:0]])
      error($sformatf("miss request of line %h has tag %h, which is not a free miss-table entry", line, tag));
    miss_tag_busy[tag[1:0]] = 1;
    record = '{line: line, tag: tag, id: id, cycle: cycle};
    miss_log.push_back(record);
    if (!reads.exists(id) || reads[id].line != line || reads[id].missed) begin
      error($sformatf("miss request of line %h for id %h, which no read of that line is waiting for", line, id));
      return;
    end
    entry = reads[id];
    entry.missed = 1;
    reads[id] = entry;
    why = lines.check_miss(line, entry.expected);
    if (why != "")
      error($sformatf("miss request of line %h: %s", line, why));
    fill = '0;
    fill.line = line;
    fill.id = id;
    fill.tag = tag;
    fill.io = entry.io;
    fill.data = lines.memory_data(line);
    fill.ready = cycle + rng.range(memory_delay_min, memory_delay_max);
    fill.held = memory_hold;
    memory_pending.push_back(fill);
  endfunction

  function automatic void take_ownership();
    line_t      line;
    logic [5:0] tag;
    fill_t      fill;
    request_record_t record;
    line = out_hdr[41:4];
    tag = out_hdr[47:42];
    if (out_hdr[3] != 0 || out_data != 0)
      error($sformatf("read for ownership of line %h has unused bits set", line));
    if (tag[5] != 1'b1 || tag[4] != 1'b0 || tag[3:2] != bank_of(line))
      error($sformatf("read for ownership of line %h has tag %h, not 1 0 bank entry", line, tag));
    if (ownership_tag_busy[tag[3:0]])
      error($sformatf("read for ownership of line %h uses merge entry %h, which is still waiting", line, tag));
    ownership_tag_busy[tag[3:0]] = 1;
    record = '{line: line, tag: tag, id: 16'd0, cycle: cycle};
    ownership_log.push_back(record);
    fill = '0;
    fill.line = line;
    fill.tag = tag;
    fill.ownership = 1;
    fill.io = ownership_io.exists(line) ? ownership_io[line] : 1'b0;
    ownership_io.delete(line);
    fill.data = lines.memory_data(line);
    fill.ready = cycle + rng.range(memory_delay_min, memory_delay_max);
    fill.held = memory_hold;
    memory_pending.push_back(fill);
  endfunction

  function automatic void take_writeback();
    line_t line;
    string why;
    writeback_record_t record;
    line = out_hdr[41:4];
    if (out_hdr[47:42] != 0)
      error($sformatf("writeback of line %h has unused bits set", line));
    record = '{line: line, err: out_hdr[3], data: out_data, cycle: cycle};
    writeback_log.push_back(record);
    why = lines.writeback(line, out_data, out_hdr[3]);
    if (why != "")
      error(why);
  endfunction

  function automatic void take_message();
    if (trace)
      $display("%0d out %h %h", cycle, out_hdr, out_data[63:0]);
    messages_seen++;
    last_message = cycle;
    case (out_hdr[2:0])
      OUT_READ_DATA: take_read_data();
      OUT_MISS:      take_miss();
      OUT_OWNERSHIP: take_ownership();
      OUT_WRITEBACK: take_writeback();
      default:       error($sformatf("message with opcode %0d", out_hdr[2:0]));
    endcase
  endfunction

  // A rule checked every cycle is reported when it starts to fail.
  function automatic void expect_each_cycle(int rule, bit ok, string text);
    if (!ok && !failing[rule])
      error(text);
    failing[rule] = !ok;
  endfunction

  function automatic void sample_core();
    int kept;
    if (!checks_on)
      return;
    expect_each_cycle(0, !$isunknown({in_crd_req, in_crd_fill, in_crd_link, out_valid, out_link}),
                      "an ingress credit, link or egress valid output is unknown");

    // Ingress credits
    in_loop = in_link && in_crd_link;
    expect_each_cycle(1, in_loop || !(in_crd_req || in_crd_fill), "credit returned while the ingress loop is down");
    if (!in_loop) begin
      request_credits = 0;
      fill_credits = 0;
      in_loop_before = 0;
    end else begin
      if (!in_loop_before) begin
        in_up_since = cycle;
        request_credit_log.delete();
        fill_credit_log.delete();
      end
      in_loop_before = 1;
      if (in_crd_req) begin
        request_credits++;
        request_credit_log.push_back(cycle);
      end
      if (in_crd_fill) begin
        fill_credits++;
        fill_credit_log.push_back(cycle);
      end
    end
    expect_each_cycle(2, request_credits <= REQUEST_SLOTS - blocked_requests,
                      $sformatf("%0d request credits held while %0d of %0d slots are taken", request_credits,
                                blocked_requests, REQUEST_SLOTS));
    expect_each_cycle(3, fill_credits <= FILL_SLOTS,
                      $sformatf("%0d fill credits held, more than %0d slots", fill_credits, FILL_SLOTS));

    // Core reset as seen at the ports
    expect_each_cycle(4, !(core_reset_active && cycle >= core_reset_at + 3 && (in_crd_link || out_link)),
                      $sformatf("in_crd_link %b out_link %b in cycle %0d of the core reset", in_crd_link, out_link,
                                cycle - core_reset_at));
    expect_each_cycle(5, !(!core_reset_active && core_release_at > 0 && in_crd_link && cycle - core_release_at < WALK_CYCLES),
                      $sformatf("in_crd_link rose %0d cycles after the core reset ended, before the tag walk",
                                cycle - core_release_at));
    expect_each_cycle(6, !(!core_reset_active && core_release_at > 0 && cycle > core_release_at + 8 && !out_link),
                      "out_link is low after the core reset ended");
    expect_each_cycle(7, !(ring_reset_active && !core_reset_active && core_release_at > 0 &&
                           cycle > core_release_at + 2 * WALK_CYCLES && !(in_crd_link && out_link)),
                      $sformatf("in_crd_link %b out_link %b during a ring reset", in_crd_link, out_link));

    // Egress
    out_loop = out_link && out_crd_link;
    if (out_valid) begin
      if (!out_loop)
        error("message sent while the egress loop is down");
      else if (down_granted == 0)
        error("message sent without a credit");
      else begin
        down_granted--;
        take_message();
      end
    end
    if (!out_loop)
      down_granted = 0;
    else if (out_crd)
      down_granted++;

    // Fills whose delay has passed
    kept = 0;
    foreach (memory_pending[index]) begin
      if (!memory_pending[index].held && memory_pending[index].ready <= cycle)
        fills_ready.push_back(memory_pending[index]);
      else
        memory_pending[kept++] = memory_pending[index];
    end
    while (memory_pending.size() > kept)
      void'(memory_pending.pop_back());
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      cycle++;
      drive_core();
      #(period_ns / 4.0);
      sample_core();
      -> cycle_done;
    end
  end

  // ==========================================================================
  // Ring clock side
  // ==========================================================================
  initial begin
    logic [16:0] flit;
    forever begin
      @(negedge ring_clk);
      ring_cycle++;
      ring_rst_n = ring_rst_n_drive;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (ring_transmit.size() != 0) begin
        flit = ring_transmit.pop_front();
        ring_in_valid = flit[16];
        ring_in_data = flit[15:0];
        if (ring_transmit.size() == 1)
          ring_header_sent = ring_cycle;
      end
      #(ring_period_ns / 4.0);
      if (ring_checks_on) begin
        if ($isunknown(ring_out_valid))
          error("ring_out_valid is unknown");
        if (ring_reset_active) begin
          if (ring_cycle >= ring_reset_at + 3 && ring_out_valid)
            error("ring_out_valid is high during the ring reset");
          ring_header_seen = 0;
        end else if (ring_out_valid) begin
          if (!ring_header_seen) begin
            ring_header_seen = 1;
            ring_header_hold = ring_out_data;
            ring_header_cycle = ring_cycle;
          end else begin
            ring_received.push_back('{header: ring_header_hold, data: ring_out_data, cycle: ring_header_cycle});
            ring_header_seen = 0;
          end
        end else if (ring_header_seen) begin
          error($sformatf("ring packet with header %h has no data flit", ring_header_hold));
          ring_header_seen = 0;
        end
      end
      -> ring_done;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    wait (cycle_limit > 0);
    wait (cycle >= cycle_limit);
    if (!finished) begin
      $display("ERROR watchdog: %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL %s: watchdog", test_name);
      finished = 1;
      $finish;
    end
  end

  // ==========================================================================
  // Core-side helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_done);
  endtask

  function automatic logic [15:0] take_id();
    while (reads.exists(next_id) || next_id == 16'hFFFF)
      next_id++;
    return next_id++;
  endfunction

  function automatic logic [15:0] read_line(line_t line, bit io, int outcome = EXPECT_ANY);
    item_t item;
    read_t entry;
    item = '0;
    item.kind = ITEM_READ;
    item.io = io;
    item.line = line;
    item.id = take_id();
    entry = '0;
    entry.line = line;
    entry.io = io;
    entry.outcome = outcome;
    entry.sent = -1;
    reads[item.id] = entry;
    completed_at.delete(item.id);
    requests.push_back(item);
    return item.id;
  endfunction

  function automatic void write_line(line_t line, bit io, data_t data);
    item_t item;
    item = '0;
    item.kind = ITEM_WRITE;
    item.io = io;
    item.line = line;
    item.data = data;
    item.enables = '1;
    requests.push_back(item);
  endfunction

  function automatic void partial_line(line_t line, bit io, data_t data, enable_t enables);
    item_t item;
    item = '0;
    item.kind = ITEM_PARTIAL;
    item.io = io;
    item.line = line;
    item.data = data;
    item.enables = enables;
    requests.push_back(item);
  endfunction

  // A message whose opcode is none of the four
  function automatic void other_message(int opcode, line_t line, data_t data);
    item_t item;
    item = '0;
    item.kind = ITEM_OTHER;
    item.line = line;
    item.data = data;
    item.enables = '1;
    item.count = opcode;
    requests.push_back(item);
  endfunction

  function automatic void gap(int count);
    item_t item;
    item = '0;
    item.kind = ITEM_GAP;
    item.count = count;
    requests.push_back(item);
  endfunction

  // Messages presented while the ingress loop is down must be dropped.
  function automatic logic [15:0] probe_read(line_t line);
    item_t item;
    item = '0;
    item.kind = ITEM_READ;
    item.line = line;
    item.id = 16'hFFFF;
    probes.push_back(item);
    return item.id;
  endfunction

  function automatic void probe_write(line_t line, data_t data);
    item_t item;
    item = '0;
    item.kind = ITEM_WRITE;
    item.line = line;
    item.data = data;
    item.enables = '1;
    probes.push_back(item);
  endfunction

  function automatic void probe_fill(line_t line, logic [5:0] tag, data_t data);
    item_t item;
    item = '0;
    item.kind = ITEM_FILL;
    item.line = line;
    item.tag = tag;
    item.data = data;
    probes.push_back(item);
  endfunction

  task automatic wait_sent(int limit = 4000);
    for (int count = 0; count < limit; count++) begin
      if (requests.size() == 0)
        return;
      @(cycle_done);
    end
    error($sformatf("%0d requests still unsent after %0d cycles", requests.size(), limit));
  endtask

  task automatic wait_read(logic [15:0] id, int limit = 2000);
    for (int count = 0; count < limit; count++) begin
      if (!reads.exists(id))
        return;
      @(cycle_done);
    end
    error($sformatf("read %h of line %h has not returned after %0d cycles", id, reads[id].line, limit));
  endtask

  function automatic bit busy();
    return requests.size() != 0 || reads.size() != 0 || memory_pending.size() != 0 || fills_ready.size() != 0;
  endfunction

  // Wait until every request is answered and every credit has come back.
  task automatic settle(int limit = 6000, string where = "");
    int quiet;
    quiet = 0;
    for (int count = 0; count < limit; count++) begin
      @(cycle_done);
      if (busy() || cycle - last_message < 24 || request_credits != REQUEST_SLOTS - blocked_requests ||
          fill_credits != FILL_SLOTS)
        quiet = 0;
      else
        quiet++;
      if (quiet >= 16) begin
        lines.settle_all();
        return;
      end
    end
    error($sformatf("not settled %s after %0d cycles: %0d queued, %0d reads, %0d fills held or waiting, %0d ready, credits %0d and %0d",
                    where, limit, requests.size(), reads.size(), memory_pending.size(), fills_ready.size(),
                    request_credits, fill_credits));
    foreach (reads[id])
      $display("  read %h of line %h sent in cycle %0d, missed %b", id, reads[id].line, reads[id].sent, reads[id].missed);
  endtask

  task automatic wait_until_up(int limit, string where);
    for (int count = 0; count < limit; count++) begin
      @(cycle_done);
      if (in_loop)
        return;
    end
    error($sformatf("ingress loop not up %s after %0d cycles", where, limit));
  endtask

  // After a loop comes up, one credit a cycle from its first cycle for each
  // free slot. Slots that requests sent meanwhile give back come on top.
  task automatic check_ramp(int expected_requests, int expected_fills, string where, int refilled = 0);
    longint start;
    int     count;
    start = in_up_since;
    while (cycle < start + 32)
      @(cycle_done);
    count = 0;
    foreach (request_credit_log[index])
      if (request_credit_log[index] < start + 32) begin
        if (count < expected_requests && request_credit_log[index] != start + count)
          error($sformatf("%s: request credit in cycle %0d of the loop, expected %0d", where,
                          request_credit_log[index] - start, count));
        count++;
      end
    if (count != expected_requests + refilled)
      error($sformatf("%s: %0d request credits granted, %0d slots free", where, count, expected_requests + refilled));
    count = 0;
    foreach (fill_credit_log[index])
      if (fill_credit_log[index] < start + 32) begin
        if (fill_credit_log[index] != start + count)
          error($sformatf("%s: fill credit in cycle %0d of the loop, expected %0d", where,
                          fill_credit_log[index] - start, count));
        count++;
      end
    if (count != expected_fills)
      error($sformatf("%s: %0d fill credits granted, %0d slots free", where, count, expected_fills));
  endtask

  // --------------------------------------------------------------------------
  // Memory side
  // --------------------------------------------------------------------------
  function automatic int held_fills();
    int count;
    count = 0;
    foreach (memory_pending[index])
      count += memory_pending[index].held;
    return count;
  endfunction

  function automatic void release_at(int index);
    fills_ready.push_back(memory_pending[index]);
    memory_pending.delete(index);
  endfunction

  function automatic bit release_line(line_t line);
    foreach (memory_pending[index])
      if (memory_pending[index].held && memory_pending[index].line == line) begin
        release_at(index);
        return 1;
      end
    error($sformatf("no held fill of line %h to release", line));
    return 0;
  endfunction

  function automatic bit release_id(logic [15:0] id);
    foreach (memory_pending[index])
      if (memory_pending[index].held && !memory_pending[index].ownership && memory_pending[index].id == id) begin
        release_at(index);
        return 1;
      end
    error($sformatf("no held fill for read %h to release", id));
    return 0;
  endfunction

  function automatic void release_all();
    while (held_fills() != 0)
      foreach (memory_pending[index])
        if (memory_pending[index].held) begin
          release_at(index);
          break;
        end
  endfunction

  function automatic int ownership_count(line_t line);
    int count;
    count = 0;
    foreach (ownership_log[index])
      count += ownership_log[index].line == line;
    return count;
  endfunction

  function automatic int miss_count(line_t line);
    int count;
    count = 0;
    foreach (miss_log[index])
      count += miss_log[index].line == line;
    return count;
  endfunction

  function automatic bit miss_fill_held(logic [15:0] id);
    foreach (memory_pending[index])
      if (memory_pending[index].held && !memory_pending[index].ownership && memory_pending[index].id == id)
        return 1;
    return 0;
  endfunction

  // Miss-table entry of the newest miss request of a read
  function automatic int miss_entry_of(logic [15:0] id);
    for (int index = miss_log.size() - 1; index >= 0; index--)
      if (miss_log[index].id == id)
        return int'(miss_log[index].tag[1:0]);
    return -1;
  endfunction

  task automatic wait_ownership(line_t line, int limit = 400);
    for (int count = 0; count < limit; count++) begin
      if (ownership_count(line) != 0)
        return;
      @(cycle_done);
    end
    error($sformatf("no read for ownership of line %h after %0d cycles", line, limit));
  endtask

  task automatic wait_miss(line_t line, int limit = 400);
    for (int count = 0; count < limit; count++) begin
      if (miss_count(line) != 0)
        return;
      @(cycle_done);
    end
    error($sformatf("no miss request of line %h after %0d cycles", line, limit));
  endtask

  // Logging of the cycles in which requests and fills are taken
  function automatic void start_accept_log();
    accept_log.delete();
    fill_log.delete();
    accept_logging = 1;
  endfunction

  // The logged requests must have been taken at these offsets from the first.
  function automatic void expect_offsets(longint offsets[$], string where);
    accept_logging = 0;
    if (accept_log.size() != offsets.size()) begin
      error($sformatf("%s: %0d requests taken, %0d expected", where, accept_log.size(), offsets.size()));
      return;
    end
    foreach (offsets[index])
      if (accept_log[index] - accept_log[0] != offsets[index])
        error($sformatf("%s: request %0d taken %0d cycles after the first, expected %0d", where, index,
                        accept_log[index] - accept_log[0], offsets[index]));
  endfunction

  function automatic bit written_back(line_t line);
    foreach (writeback_log[index])
      if (writeback_log[index].line == line)
        return 1;
    return 0;
  endfunction

  // The writebacks since the logs were cleared must be these lines in this
  // order, each with the newest data that the model holds for it.
  function automatic void expect_writebacks(line_t expected[$], string where);
    string why;
    if (writeback_log.size() != expected.size())
      error($sformatf("%s: %0d writebacks, expected %0d", where, writeback_log.size(), expected.size()));
    foreach (writeback_log[index]) begin
      if (index >= expected.size())
        break;
      if (writeback_log[index].line != expected[index]) begin
        error($sformatf("%s: writeback %0d is of line %h, expected %h", where, index, writeback_log[index].line,
                        expected[index]));
        continue;
      end
      why = compare_version(lines.current(expected[index]), writeback_log[index].data, writeback_log[index].err);
      if (why != "")
        error($sformatf("%s: writeback of line %h is not its newest data: %s", where, expected[index], why));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic start_up();
    rst_n_drive = 0;
    ring_rst_n_drive = 0;
    in_link_drive = 0;
    out_crd_link_drive = 1;
    core_reset_active = 1;
    ring_reset_active = 1;
    core_reset_at = 0;
    ring_reset_at = 0;

    // Outputs are judged once each reset has acted for eight cycles
    wait_cycles(8);
    checks_on = 1;
    while (ring_cycle < 8)
      @(ring_done);
    ring_checks_on = 1;
    wait_cycles(48);
    while (ring_cycle < 12)
      @(ring_done);

    @(ring_done);
    ring_rst_n_drive = 1;
    @(ring_done);
    ring_reset_active = 0;

    @(cycle_done);
    rst_n_drive = 1;
    in_link_drive = 1;
    @(cycle_done);
    core_reset_active = 0;
    core_release_at = cycle;
    wait_until_up(2000, "after reset");
    check_ramp(REQUEST_SLOTS, FILL_SLOTS, "first link-up");
  endtask

  // Clears what the slice forgets in a core reset
  function automatic void forget_core_state();
    requests.delete();
    fills_ready.delete();
    memory_pending.delete();
    reads.delete();
    ownership_io.delete();
    for (int entry = 0; entry < 4; entry++)
      miss_tag_busy[entry] = 0;
    for (int entry = 0; entry < 16; entry++)
      ownership_tag_busy[entry] = 0;
    blocked_requests = 0;
    inject_armed = 0;
    lines.reset_core();
    registers.reset_core();
    foreach (set_models[set])
      set_models[set] = new();
    io_ways_now = 4;
  endfunction

  task automatic core_reset_assert();
    @(cycle_done);
    traffic_stop = 1;
    rst_n_drive = 0;
    @(cycle_done);
    core_reset_active = 1;
    core_reset_at = cycle;
    core_release_at = 0;
    wait_cycles(3);
    forget_core_state();
  endtask

  task automatic core_reset_release();
    @(cycle_done);
    rst_n_drive = 1;
    traffic_stop = 0;
    @(cycle_done);
    core_reset_active = 0;
    core_release_at = cycle;
  endtask

  // rst_n falls at the given fraction of a period after a rising edge of
  // clk. The ingress is in reset from the second edge that samples it low,
  // so from there the link and both credits must be low, and out_link from
  // the edge after. Each cycle is sampled at seven points because the
  // outputs may fall between edges.
  task automatic core_reset_at_phase(real phase);
    string where;
    bit    link_failed;
    bit    out_failed;
    bit    link_before;
    bit    credit_before;
    where = $sformatf("core reset falling %0.2f of a period after an edge", phase);
    @(posedge clk);
    #(phase * period_ns);
    if (in_link !== 1'b1 || in_crd_link !== 1'b1)
      error($sformatf("%s: the ingress loop was down before the reset", where));
    traffic_stop = 1;
    rst_n_drive = 0;
    rst_n = 1'b0;

    // First edge that samples the reset
    @(posedge clk);
    core_reset_active = 1;
    core_reset_at = cycle;
    core_release_at = 0;
    link_before = 0;
    credit_before = 0;
    repeat (7) begin
      #(period_ns / 8.0);
      link_before |= in_crd_link === 1'b1;
      credit_before |= in_crd_req === 1'b1 || in_crd_fill === 1'b1;
    end
    if (!link_before || !credit_before)
      error($sformatf("%s: link %b and credits %b before the second edge, the case needs both", where,
                      link_before, credit_before));

    // From the second edge on
    link_failed = 0;
    out_failed = 0;
    for (int edge_count = 2; edge_count < 8; edge_count++) begin
      @(posedge clk);
      repeat (7) begin
        #(period_ns / 8.0);
        if (!link_failed && (in_crd_link !== 1'b0 || in_crd_req !== 1'b0 || in_crd_fill !== 1'b0)) begin
          error($sformatf("%s: in_crd_link %b in_crd_req %b in_crd_fill %b after edge %0d", where, in_crd_link,
                          in_crd_req, in_crd_fill, edge_count));
          link_failed = 1;
        end
        if (!out_failed && edge_count >= 3 && out_link !== 1'b0) begin
          error($sformatf("%s: out_link %b after edge %0d", where, out_link, edge_count));
          out_failed = 1;
        end
      end
    end
    forget_core_state();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  task automatic ring_send(logic [15:0] header, logic [15:0] data);
    ring_transmit.push_back({1'b1, header});
    ring_transmit.push_back({1'b1, data});
    while (ring_transmit.size() != 0)
      @(ring_done);
  endtask

  // One access. The status is -1 when no response came within limit ring cycles.
  task automatic ring_access(bit write, int address, logic [15:0] value, output int status,
                             output logic [15:0] data, output int latency, input int limit = 120);
    packet_t answer;
    logic [15:0] expected;
    while (ring_busy)
      @(ring_done);
    ring_busy = 1;
    status = -1;
    data = 0;
    latency = -1;
    if (ring_received.size() != 0) begin
      error($sformatf("ring packet %h %h arrived unasked", ring_received[0].header, ring_received[0].data));
      ring_received.delete();
    end
    ring_send(ring_header(0, write, 0, address, 0), value);
    for (int count = 0; count < limit && ring_received.size() == 0; count++)
      @(ring_done);
    if (ring_received.size() != 0) begin
      answer = ring_received.pop_front();
      expected = ring_header(0, write, 1, address, answer.header[1:0]);
      if (answer.header != expected)
        error($sformatf("ring response header %h to request %h", answer.header, ring_header(0, write, 0, address, 0)));
      status = answer.header[1:0];
      data = answer.data;
      latency = int'(answer.cycle - ring_header_sent);
    end
    ring_busy = 0;
  endtask

  task automatic register_read(int address, output logic [15:0] value);
    int status;
    int latency;
    ring_access(0, address, 16'h0, status, value, latency);
    if (status != STATUS_DONE)
      error($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic register_expect(int address, logic [15:0] expected, string where = "");
    logic [15:0] value;
    register_read(address, value);
    if (value !== expected)
      error($sformatf("register %h is %h %s, expected %h", address, value, where, expected));
  endtask

  // A counter must hold exactly the events that the run caused
  task automatic counter_expect(int address, string where);
    register_expect(address, registers.value[address], where);
  endtask

  task automatic check_error_counters();
    int counters[5];
    counters = '{REG_TAG_FIXED, REG_TAG_LOST, REG_DATA_FIXED, REG_DATA_LOST, REG_POISONED};
    foreach (counters[index])
      counter_expect(counters[index], "at the end of the run");
  endtask

  task automatic register_write(int address, logic [15:0] value);
    int status;
    int latency;
    logic [15:0] answer;
    logic [15:0] expected;
    ring_access(1, address, value, status, answer, latency);
    expected = registers.write(address, value);
    if (status != STATUS_DONE)
      error($sformatf("write of register %h ended with status %0d", address, status));
    else if (answer !== expected)
      error($sformatf("write of %h to register %h answered %h, expected %h", value, address, answer, expected));
  endtask

  // ==========================================================================
  // Streams and rates
  // ==========================================================================
  task automatic read_stream(line_t list[$], bit io, int outcome, output int rate, output longint span);
    logic [15:0] ids[$];
    longint first;
    longint last;
    foreach (list[index])
      ids.push_back(read_line(list[index], io, outcome));
    foreach (ids[index])
      wait_read(ids[index], 4000);
    first = -1;
    last = -1;
    foreach (ids[index])
      if (completed_at.exists(ids[index])) begin
        if (first < 0 || completed_at[ids[index]] < first)
          first = completed_at[ids[index]];
        if (completed_at[ids[index]] > last)
          last = completed_at[ids[index]];
      end
    span = last - first;
    rate = span > 0 ? int'((ids.size() - 1) * 1000 / span) : 0;
  endtask

  // ==========================================================================
  // Set policy tracking
  // ==========================================================================
  function automatic strand_set_model tracked(line_t line);
    int set;
    set = set_of(line);
    if (!set_models.exists(set))
      set_models[set] = new();
    return set_models[set];
  endfunction

  function automatic void track_allocation(line_t line, bit io, bit dirty);
    strand_set_model model;
    bit    evicted;
    bit    victim_dirty;
    bit    victim_unread;
    line_t victim;
    model = tracked(line);
    void'(model.allocate(line, io, io_ways_now, dirty, evicted, victim, victim_dirty, victim_unread));
    if (victim_dirty)
      expected_victims[set_of(line)].push_back(victim);
    if (victim_unread)
      unread_evictions++;
  endfunction

  function automatic void tracked_write(line_t line, bit io, data_t data);
    strand_set_model model;
    int way;
    model = tracked(line);
    way = model.find(line);
    if (way >= 0)
      model.write_hit(way, io);
    else
      track_allocation(line, io, 1);
    write_line(line, io, data);
    gap(8);
  endfunction

  function automatic void tracked_read(line_t line, bit io);
    strand_set_model model;
    int way;
    model = tracked(line);
    way = model.find(line);
    if (way >= 0) begin
      model.read_hit(way, io);
      void'(read_line(line, io, EXPECT_HIT));
    end else begin
      track_allocation(line, io, 0);
      void'(read_line(line, io, EXPECT_MISS));
    end
    gap(8);
  endfunction

  // Writebacks of the tracked sets must name the predicted victims in order.
  // Lines of one set are issued in arrival order only when nothing makes
  // one of them wait, hence the gap behind every tracked request.
  function automatic void check_victims(string where);
    line_t seen[$];
    line_t predicted[$];
    foreach (set_models[set]) begin
      seen.delete();
      foreach (writeback_log[index])
        if (set_of(writeback_log[index].line) == set)
          seen.push_back(writeback_log[index].line);
      predicted = expected_victims.exists(set) ? expected_victims[set] : seen[0:-1];
      if (seen != predicted) begin
        error($sformatf("%s: set %h wrote back %0d lines, %0d predicted", where, set, seen.size(), predicted.size()));
        foreach (seen[index])
          $display("  written back %h", seen[index]);
        foreach (predicted[index])
          $display("  predicted    %h", predicted[index]);
      end
    end
  endfunction

  function automatic void clear_logs();
    writeback_log.delete();
    miss_log.delete();
    ownership_log.delete();
    completion_order.delete();
    foreach (expected_victims[set])
      expected_victims[set].delete();
  endfunction

  // ==========================================================================
  // Mixed traffic
  // ==========================================================================
  function automatic line_t pick_line(line_t pool[$]);
    line_t line;
    if (recent.size() != 0 && rng.chance(45))
      line = recent[rng.range(0, recent.size() - 1)];
    else
      line = pool[rng.range(0, pool.size() - 1)];
    recent.push_back(line);
    if (recent.size() > 12)
      void'(recent.pop_front());
    return line;
  endfunction

  function automatic void random_request(line_t pool[$], int read_percent, int write_percent, int io_percent);
    line_t   line;
    bit      io;
    int      draw;
    enable_t enables;
    line = pick_line(pool);
    io = rng.chance(io_percent);
    draw = rng.range(0, 99);
    if (draw < read_percent)
      void'(read_line(line, io));
    else if (draw < read_percent + write_percent)
      write_line(line, io, rng.line_data());
    else begin
      case (rng.range(0, 19))
        0:       enables = '1;
        1:       enables = '0;
        default: enables = rng.part_enables();
      endcase
      partial_line(line, io, rng.line_data(), enables);
    end
  endfunction

  task automatic traffic(int cycles, line_t pool[$], int read_percent, int write_percent, int io_percent,
                         int backlog = 3, int max_reads = 40);
    for (int count = 0; count < cycles && !traffic_stop; count++) begin
      while (requests.size() < backlog && reads.size() < max_reads && !traffic_stop)
        random_request(pool, read_percent, write_percent, io_percent);
      @(cycle_done);
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    line_t  stream[$];
    line_t  pool[$];
    line_t  spread[$];
    data_t  seen_zero[4][4];
    data_t  seen_one[4][4];
    int     subbank;
    int     rate;
    longint span;
    logic [15:0] id;
    int     latency;

    start_up();
    memory_delay_min = 20;
    memory_delay_max = 60;

    // Full-line DMA writes to consecutive lines
    for (int index = 0; index < 256; index++)
      stream.push_back(make_line(30'h0100, 8'd0) + index);
    accept_log.delete();
    accept_logging = 1;
    foreach (stream[index])
      write_line(stream[index], 1, rng.line_data());
    wait_sent();
    accept_logging = 0;
    settle(4000, "after the DMA write stream");
    span = accept_log[255] - accept_log[8];
    rate = span > 0 ? int'((255 - 8) * 1000 / span) : 0;
    $display("FIGURE dma_write_lines_per_kclk %0d", rate);
    if (rate < TARGET_DMA_WRITE_LINES_PER_KCLK)
      error($sformatf("DMA writes at %0d lines per kclk, target %0d", rate, TARGET_DMA_WRITE_LINES_PER_KCLK));

    // First core reads of the DMA lines
    read_stream(stream, 0, EXPECT_HIT, rate, span);
    $display("FIGURE first_core_read_lines_per_kclk %0d", rate);
    settle(2000, "after the first core reads");

    // Latency of one read hit in an idle slice
    id = read_line(stream[17], 0, EXPECT_HIT);
    wait_read(id);
    latency = int'(completed_at[id] - sent_at[id]);
    $display("FIGURE read_hit_latency_clk %0d", latency);
    if (latency > TARGET_READ_HIT_LATENCY_CLK)
      error($sformatf("read hit latency %0d clocks, target %0d", latency, TARGET_READ_HIT_LATENCY_CLK));

    // Back-to-back read hits
    read_stream(stream, 0, EXPECT_HIT, rate, span);
    $display("FIGURE read_hit_lines_per_kclk %0d", rate);
    if (rate < TARGET_READ_HIT_LINES_PER_KCLK)
      error($sformatf("read hits at %0d lines per kclk, target %0d", rate, TARGET_READ_HIT_LINES_PER_KCLK));
    settle(2000, "after the read-hit stream");

    // Random lines in every way of four sets of each bank, read back. Way
    // 12 of each set already holds a line of the DMA stream, so core lines
    // take ways 0 to 11 and I/O lines ways 13 to 15. In the last set of a
    // bank, any data bit that a sub-bank has not yet stored as 0 and as 1
    // is forced.
    clear_logs();
    foreach (seen_zero[group, bank]) begin
      seen_zero[group][bank] = '0;
      seen_one[group][bank] = '0;
    end
    for (int set = 8'h80; set < 8'h90; set++)
      for (int index = 0; index < 15; index++)
        spread.push_back(make_line(30'h0180 + index, 8'(set)));
    foreach (spread[index]) begin
      data_t data;
      int    bank;
      bank = bank_of(spread[index]);
      subbank = index % 15 >= 12 ? 3 : index % 15 / 4;
      data = rng.line_data();
      if (set_of(spread[index]) >= 8'h8C)
        data = (data | ~seen_one[subbank][bank]) & seen_zero[subbank][bank];
      seen_zero[subbank][bank] |= ~data;
      seen_one[subbank][bank] |= data;
      write_line(spread[index], index % 15 >= 12, data);
    end
    wait_sent();
    foreach (spread[index])
      void'(read_line(spread[index], 0, EXPECT_HIT));
    settle(2000, "after the lines in every way");
    if (writeback_log.size() != 0)
      error($sformatf("%0d writebacks while filling the free ways of 16 sets", writeback_log.size()));

    // Sustained mixed traffic over more lines than the slice holds. With 42
    // lines to each of 16 sets the sets overflow often enough that the
    // writeback count does not hang on the timing of one draw.
    for (int index = 0; index < 672; index++)
      pool.push_back(make_line(30'h0200 + index / 16, 8'h40 + index % 16));
    traffic(4000, pool, 50, 20, 30, 4, 48);
    settle(8000, "after the mixed workload");
    $display("workload: %0d messages, %0d writebacks, %0d misses, %0d ownership requests", messages_seen,
             writeback_log.size(), miss_log.size(), ownership_log.size());
    if (miss_log.size() < 100 || writeback_log.size() < 50 || ownership_log.size() < 20)
      error("the mixed workload did not produce misses, writebacks and ownership requests");
    finish_run();
  endtask

  // ==========================================================================
  // Run: merge
  // ==========================================================================
  task automatic run_merge();
    line_t   hits[$];
    line_t   flood[$];
    line_t   line_a;
    line_t   line_b;
    line_t   line_resident;
    line_t   line_c;
    line_t   line_d;
    line_t   line_h;
    line_t   line_j;
    line_t   line_k;
    line_t   neighbours[$];
    logic [15:0] id;
    logic [15:0] id_c;
    logic [3:0]  entries_seen;
    int      entries;
    int      rate;
    longint  span;
    enable_t enables;

    start_up();

    // Lines for read hits, away from bank 1
    for (int set = 0; set < 256 && hits.size() < 96; set++)
      if (set % 4 != 1)
        hits.push_back(make_line(30'h0300, set));
    foreach (hits[index])
      write_line(hits[index], 0, rng.line_data());
    settle(3000, "after the preload");

    // Partial-write misses to five sets of bank 1, memory silent
    memory_hold = 1;
    clear_logs();
    for (int index = 0; index < 5; index++) begin
      flood.push_back(make_line(30'h0310, 1 + 4 * index));
      partial_line(flood[index], 0, rng.line_data(), rng.part_enables());
    end
    wait_cycles(200);
    entries = ownership_log.size();
    $display("merge: bank 1 issued %0d reads for ownership before it stopped", entries);
    if (entries < 1 || entries > 4)
      error($sformatf("%0d merge entries found in bank 1, expected 1 to 4", entries));
    if (MISS_ENTRIES + 4 * entries > FILL_SLOTS)
      error($sformatf("%0d merge entries per bank need %0d fill slots, the slice has %0d", entries,
                      MISS_ENTRIES + 4 * entries, FILL_SLOTS));
    entries_seen = 0;
    foreach (ownership_log[index]) begin
      if (ownership_log[index].line != flood[index])
        error($sformatf("read for ownership %0d is of line %h, expected %h", index, ownership_log[index].line, flood[index]));
      if (entries_seen[ownership_log[index].tag[1:0]])
        error("two waiting reads for ownership share a merge entry");
      entries_seen[ownership_log[index].tag[1:0]] = 1;
    end
    blocked_requests = 5 - entries;
    wait_cycles(40);
    if (request_credits != REQUEST_SLOTS - blocked_requests)
      error($sformatf("%0d request credits held with %0d partial writes waiting", request_credits, blocked_requests));

    // Read hits pass the waiting partial writes at full rate
    read_stream(hits, 0, EXPECT_HIT, rate, span);
    $display("merge: read hits at %0d lines per kclk behind %0d waiting partial writes", rate, blocked_requests);
    if (rate < TARGET_READ_HIT_LINES_PER_KCLK)
      error($sformatf("read hits at %0d lines per kclk while partial writes wait", rate));
    if (ownership_log.size() != entries)
      error("a partial write issued while every merge entry of its bank was taken");

    // Slow fills let the waiting writes through one at a time
    for (int index = 0; index < 5; index++) begin
      for (int count = 0; count < 400 && ownership_log.size() <= index; count++)
        @(cycle_done);
      if (ownership_log.size() <= index) begin
        error($sformatf("partial write %0d never issued its read for ownership", index));
        break;
      end
      wait_cycles(150);
      if (blocked_requests > 0)
        blocked_requests--;
      void'(release_line(ownership_log[index].line));
      wait_cycles(2);
    end
    memory_hold = 0;
    settle(3000, "after the slow fills");
    foreach (flood[index])
      void'(read_line(flood[index], 0, EXPECT_HIT));
    settle(2000, "after reading the merged lines");

    // A partial write to a set whose merge entry holds another line waits
    line_a = make_line(30'h0320, 8'd2);
    line_b = make_line(30'h0321, 8'd2);
    line_resident = make_line(30'h0322, 8'd2);
    write_line(line_resident, 0, rng.line_data());
    settle(1000, "after writing the resident line");
    memory_hold = 1;
    clear_logs();
    partial_line(line_a, 0, rng.line_data(), rng.part_enables());
    wait_ownership(line_a);
    partial_line(line_b, 0, rng.line_data(), rng.part_enables());
    partial_line(line_resident, 0, rng.line_data(), rng.part_enables());
    id = read_line(line_resident, 0, EXPECT_HIT);
    wait_cycles(150);
    if (ownership_count(line_b) != 0)
      error("a partial write issued while a merge entry held another line of its set");
    if (!reads.exists(id))
      error("a read passed a partial write of its line that waits for a merge entry");
    void'(release_line(line_a));
    wait_ownership(line_b);
    void'(release_line(line_b));
    wait_read(id);
    memory_hold = 0;
    settle(2000, "after the set conflict");
    void'(read_line(line_a, 0, EXPECT_HIT));
    void'(read_line(line_b, 0, EXPECT_HIT));
    void'(read_line(line_resident, 0, EXPECT_HIT));
    settle(2000, "after reading the set conflict lines");

    // Writes join an entry that waits for its fill
    line_c = make_line(30'h0330, 8'd6);
    line_d = make_line(30'h0331, 8'd10);
    memory_hold = 1;
    clear_logs();
    enables = rng.part_enables();
    partial_line(line_c, 0, rng.line_data(), enables);
    partial_line(line_c, 1, rng.line_data(), enables | rng.part_enables());
    id_c = read_line(line_c, 0);
    partial_line(line_c, 0, rng.line_data(), rng.part_enables());
    partial_line(line_d, 1, rng.line_data(), rng.part_enables());
    write_line(line_d, 0, rng.line_data());
    partial_line(line_d, 1, rng.line_data(), rng.part_enables());
    wait_cycles(150);
    if (ownership_count(line_c) != 1 || ownership_count(line_d) != 1)
      error($sformatf("joining writes sent %0d and %0d reads for ownership, expected one each",
                      ownership_count(line_c), ownership_count(line_d)));
    if (!reads.exists(id_c))
      error("a read returned before the merged line it waits for was written");
    release_all();
    memory_hold = 0;
    settle(2000, "after the joined writes");
    void'(read_line(line_c, 0, EXPECT_HIT));
    void'(read_line(line_d, 0, EXPECT_HIT));
    settle(1000, "after reading the joined lines");

    // Partial writes with every byte or no byte enabled
    line_h = make_line(30'h0340, 8'd3);
    line_j = make_line(30'h0341, 8'd7);
    clear_logs();
    partial_line(line_h, 0, rng.line_data(), '1);
    partial_line(line_j, 0, rng.line_data(), '0);
    partial_line(hits[3], 0, rng.line_data(), '0);
    wait_cycles(100);
    if (ownership_count(line_h) != 0 || ownership_count(line_j) != 0)
      error("a partial write with all or no bytes enabled sent a read for ownership");
    void'(read_line(line_h, 0, EXPECT_HIT));
    void'(read_line(line_j, 0, EXPECT_MISS));
    void'(read_line(hits[3], 0, EXPECT_HIT));
    settle(2000, "after the full and empty partial writes");

    // Writes that join a waiting entry give their request slots back at once
    line_k = make_line(30'h0350, 8'h0B);
    memory_hold = 1;
    clear_logs();
    partial_line(line_k, 1, rng.line_data(), rng.part_enables());
    wait_ownership(line_k);
    write_line(line_k, 0, rng.line_data());
    partial_line(line_k, 1, rng.line_data(), rng.part_enables());
    partial_line(line_k, 0, rng.line_data(), rng.part_enables());
    wait_cycles(40);
    if (request_credits != REQUEST_SLOTS)
      error($sformatf("%0d request credits held after three writes joined a waiting entry", request_credits));
    if (ownership_count(line_k) != 1)
      error($sformatf("writes joining a waiting entry sent %0d reads for ownership", ownership_count(line_k)));
    void'(release_line(line_k));
    memory_hold = 0;
    settle(1000, "after the joining writes");
    void'(read_line(line_k, 0, EXPECT_HIT));
    settle(1000, "after reading the joined line");

    // Full-line writes and partial-write hits of one set back to back. Each
    // merged line must read back and free its entry for the next one.
    for (int index = 0; index < 4; index++) begin
      neighbours.push_back(make_line(30'h0360 + index, 8'h0F));
      write_line(neighbours[index], 0, rng.line_data());
    end
    settle(1000, "after writing the neighbours");
    clear_logs();
    write_line(neighbours[0], 0, rng.line_data());
    partial_line(neighbours[1], 0, rng.line_data(), rng.part_enables());
    void'(read_line(neighbours[1], 0, EXPECT_HIT));
    partial_line(neighbours[2], 0, rng.line_data(), rng.part_enables());
    write_line(make_line(30'h0368, 8'h0F), 0, rng.line_data());
    void'(read_line(neighbours[2], 0, EXPECT_HIT));
    partial_line(neighbours[3], 0, rng.line_data(), rng.part_enables());
    partial_line(neighbours[0], 0, rng.line_data(), rng.part_enables());
    foreach (neighbours[index])
      void'(read_line(neighbours[index], 0, EXPECT_HIT));
    void'(read_line(make_line(30'h0368, 8'h0F), 0, EXPECT_HIT));
    settle(1000, "after the partial-write hits");
    if (ownership_log.size() != 0)
      error($sformatf("%0d reads for ownership for partial writes to present lines", ownership_log.size()));

    // A write of a partial-write miss's line from one cycle before its
    // ownership fill to three behind it. The line must end as the memory
    // copy with both writes merged in arrival order.
    for (int round = 0; round < 8; round++) begin
      line_t  line;
      int     offset;
      longint fill_at;
      line = make_line(30'h0370 + round, 8'h81 + 8'(4 * round));
      offset = round % 4 == 0 ? -1 : round % 4;
      memory_hold = 1;
      clear_logs();
      partial_line(line, 0, rng.line_data(), rng.part_enables());
      wait_ownership(line);
      wait_cycles(40);
      start_accept_log();
      if (offset < 0) begin
        if (round < 4)
          write_line(line, 0, rng.line_data());
        else
          partial_line(line, 0, rng.line_data(), rng.part_enables());
        wait_cycles(1);
        void'(release_line(line));
      end else begin
        void'(release_line(line));
        if (offset > 1)
          gap(offset);
        if (round < 4)
          write_line(line, 0, rng.line_data());
        else
          partial_line(line, 0, rng.line_data(), rng.part_enables());
      end
      memory_hold = 0;
      wait_sent();
      wait_cycles(4);
      accept_logging = 0;
      fill_at = fill_log.size() == 1 && accept_log.size() == 1 ? fill_log[0] : -100;
      if (accept_log.size() != 1 || fill_log.size() != 1 || accept_log[0] - fill_at != offset)
        error($sformatf("round %0d: the write was not taken %0d cycles from the ownership fill", round, offset));
      settle(1000, "after a write beside an ownership fill");
      void'(read_line(line, 0, EXPECT_HIT));
      settle(1000, "after reading the merged line");
    end

    // A read that waits behind a partial-write miss of its line, then a
    // write of the line. The read must return the merged line from before
    // the write.
    for (int round = 0; round < 4; round++) begin
      line_t line;
      line = make_line(30'h0380 + round, 8'hA1 + 8'(4 * round));
      memory_hold = 1;
      clear_logs();
      partial_line(line, 0, rng.line_data(), rng.part_enables());
      wait_ownership(line);
      id = read_line(line, 0);
      if (round[0])
        gap(4);
      if (round[1])
        partial_line(line, 0, rng.line_data(), rng.part_enables());
      else
        write_line(line, 0, rng.line_data());
      wait_cycles(60);
      if (!reads.exists(id))
        error("a read returned before the merged line of its partial write was written");
      void'(release_line(line));
      memory_hold = 0;
      wait_read(id);
      settle(1000, "after a read and a write behind a partial-write miss");
      if (ownership_count(line) != 1)
        error($sformatf("%0d reads for ownership of one partial-write miss", ownership_count(line)));
      void'(read_line(line, 0, EXPECT_HIT));
      settle(1000, "after reading the line behind the waiting read");
    end

    // A write or partial write that joins a waiting entry, and 1 to 3 cycles
    // behind it a read hit of another line of the set. A join never needs a
    // second bank cycle, so it must not hold the read.
    for (int round = 0; round < 6; round++) begin
      line_t       line_z;
      line_t       line_y;
      int          offset;
      int          latency;
      string       where;
      line_z = make_line(30'h03B0, 8'hD0 + 8'(4 * round));
      line_y = make_line(30'h03B1, 8'hD0 + 8'(4 * round));
      offset = round % 3 + 1;
      where = $sformatf("read %0d cycles behind a %0s joining a waiting entry", offset, round < 3 ? "write" : "partial write");
      write_line(line_y, 0, rng.line_data());
      settle(1000, "before the read behind a join");
      memory_hold = 1;
      clear_logs();
      partial_line(line_z, 0, rng.line_data(), rng.part_enables());
      wait_ownership(line_z);
      wait_cycles(20);
      start_accept_log();
      if (round < 3)
        write_line(line_z, 0, rng.line_data());
      else
        partial_line(line_z, 0, rng.line_data(), rng.part_enables());
      if (offset > 1)
        gap(offset - 1);
      id = read_line(line_y, 0, EXPECT_HIT);
      wait_sent();
      wait_read(id);
      expect_offsets('{0, offset}, where);
      latency = completed_at.exists(id) ? int'(completed_at[id] - sent_at[id]) : -1;
      if (latency != HIT_LATENCY)
        error($sformatf("%s: read data after %0d cycles, expected %0d", where, latency, HIT_LATENCY));
      void'(release_line(line_z));
      memory_hold = 0;
      settle(1000, where);
      if (ownership_count(line_z) != 1)
        error($sformatf("%s: %0d reads for ownership", where, ownership_count(line_z)));
      void'(read_line(line_z, 0, EXPECT_HIT));
      settle(1000, "after reading the joined line");
    end

    // A partial-write hit on the lowest candidate of a set, which makes it
    // the oldest, and an allocation in that set 1 to 4 cycles behind it. The
    // allocation decides in the cycle in which the merged write is
    // dispatched, which frees the way, so the merged line is the victim.
    // Core residents were all read, and the hit leaves them all newest. I/O
    // residents were read by DMA only, and the DMA hit demotes its line.
    for (int round = 0; round < 8; round++) begin
      line_t   residents[$];
      line_t   incoming;
      line_t   victims[$];
      bit      io;
      int      offset;
      logic [7:0] set;
      string   where;
      io = round >= 4;
      offset = round % 4 + 1;
      set = (io ? 8'hF2 : 8'hE1) + 8'(4 * (round % 4));
      where = $sformatf("allocation %0d cycles behind a partial-write hit of way %0d", offset, io ? 12 : 0);
      for (int index = 0; index < (io ? 4 : 12); index++) begin
        residents.push_back(make_line(30'h0390 + index, set));
        write_line(residents[index], io, rng.line_data());
      end
      settle(1000, "before the allocation behind a partial-write hit");
      foreach (residents[index])
        void'(read_line(residents[index], io, EXPECT_HIT));
      settle(1000, "after making every candidate newest");
      clear_logs();
      incoming = make_line(30'h03A0, set);
      start_accept_log();
      partial_line(residents[0], io, rng.line_data(), rng.part_enables());
      if (offset > 1)
        gap(offset - 1);
      write_line(incoming, io, rng.line_data());
      wait_sent();
      expect_offsets('{0, offset}, where);
      settle(1000, where);
      victims = '{residents[0]};
      expect_writebacks(victims, where);
      void'(read_line(residents[0], io, EXPECT_MISS));
      void'(read_line(incoming, io, EXPECT_HIT));
      void'(read_line(residents[1], io, EXPECT_HIT));
      settle(1000, "after reading the merged and the allocated line");
    end

    // An ownership fill that writes back the oldest I/O line and takes its
    // way, and a DMA write of a new line of the set 1 to 4 cycles behind the
    // fill. The write decides in the cycle in which the fill's merged write
    // is dispatched, and by then the merged line is the oldest.
    for (int round = 0; round < 4; round++) begin
      line_t   residents[$];
      line_t   line_x;
      line_t   line_y;
      line_t   victims[$];
      int      offset;
      longint  fill_at;
      logic [7:0] set;
      string   where;
      offset = round + 1;
      set = 8'hC2 + 8'(4 * round);
      where = $sformatf("DMA write %0d cycles behind an ownership fill", offset);
      for (int index = 0; index < 4; index++) begin
        residents.push_back(make_line(30'h03C0 + index, set));
        write_line(residents[index], 1, rng.line_data());
      end
      settle(1000, "before the write behind an ownership fill");
      for (int index = 1; index < 4; index++)
        void'(read_line(residents[index], 1, EXPECT_HIT));
      settle(1000, "after reading three I/O lines");
      line_x = make_line(30'h03C8, set);
      line_y = make_line(30'h03C9, set);
      memory_hold = 1;
      clear_logs();
      partial_line(line_x, 1, rng.line_data(), rng.part_enables());
      wait_ownership(line_x);
      wait_cycles(20);
      start_accept_log();
      void'(release_line(line_x));
      if (offset > 1)
        gap(offset);
      write_line(line_y, 1, rng.line_data());
      memory_hold = 0;
      wait_sent();
      wait_cycles(4);
      accept_logging = 0;
      fill_at = fill_log.size() == 1 && accept_log.size() == 1 ? fill_log[0] : -100;
      if (accept_log.size() != 1 || fill_log.size() != 1 || accept_log[0] - fill_at != offset)
        error($sformatf("%s: the write was not taken %0d cycles from the fill", where, offset));
      settle(1000, where);
      victims = '{residents[0], line_x};
      expect_writebacks(victims, where);
      void'(read_line(line_y, 1, EXPECT_HIT));
      for (int index = 1; index < 4; index++)
        void'(read_line(residents[index], 1, EXPECT_HIT));
      void'(read_line(line_x, 1, EXPECT_MISS));
      settle(1000, "after reading the lines behind an ownership fill");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: misses
  // ==========================================================================
  task automatic run_misses();
    line_t  resident[$];
    line_t  line_x;
    line_t  line_z;
    line_t  line_a;
    line_t  line_b;
    line_t  io_lines[$];
    logic [15:0] ids[$];
    logic [15:0] id;
    logic [3:0]  tags_seen;
    int     order[4];

    start_up();
    memory_delay_min = 20;
    memory_delay_max = 40;

    // Read misses into a set of dirty lines write the victims back
    for (int index = 0; index < 12; index++) begin
      resident.push_back(make_line(30'h0400 + index, 8'h40));
      write_line(resident[index], 0, rng.line_data());
    end
    settle(2000, "after filling set 40");
    clear_logs();
    for (int index = 0; index < 4; index++) begin
      resident.push_back(make_line(30'h0410 + index, 8'h40));
      void'(read_line(resident[12 + index], 0, EXPECT_MISS));
    end
    settle(2000, "after the read misses");
    if (writeback_log.size() != 4)
      error($sformatf("4 fills into a set of dirty lines wrote back %0d lines", writeback_log.size()));

    // A dirty-victim fill, then a read and a full-line write of its line
    foreach (resident[index])
      write_line(resident[index], 0, rng.line_data());
    settle(2000, "after dirtying set 40");
    for (int round = 0; round < 3; round++) begin
      line_z = make_line(30'h0420 + round, 8'h40);
      memory_hold = 1;
      void'(read_line(line_z, 0, EXPECT_MISS));
      wait_miss(line_z);
      memory_hold = 0;
      void'(release_line(line_z));
      case (round)
        0: begin
          void'(read_line(line_z, 0));
          write_line(line_z, 0, rng.line_data());
          void'(read_line(line_z, 0));
        end
        1: begin
          write_line(line_z, 0, rng.line_data());
          void'(read_line(line_z, 0));
        end
        default:
          foreach (resident[index])
            void'(read_line(resident[index], 0));
      endcase
      wait_sent();
      settle(3000, "after the dirty-victim fill");
      resident.push_back(line_z);
    end

    // A stale fill after a write and eviction of its line installs nothing
    line_x = make_line(30'h0500, 8'h51);
    memory_hold = 1;
    clear_logs();
    void'(read_line(line_x, 0));
    wait_miss(line_x);
    write_line(line_x, 0, rng.line_data());
    for (int index = 0; index < 13; index++)
      write_line(make_line(30'h0510 + index, 8'h51), 0, rng.line_data());
    for (int count = 0; count < 600 && !written_back(line_x); count++)
      @(cycle_done);
    if (!written_back(line_x))
      error("the written line was not evicted by 13 allocations into its set");
    void'(release_line(line_x));
    memory_hold = 0;
    settle(2000, "after the stale fill");
    void'(read_line(line_x, 0, EXPECT_MISS));
    settle(1000, "after reading the stale-fill line");

    // Two misses of one line, a full miss table and fills out of order
    memory_hold = 1;
    clear_logs();
    ids.push_back(read_line(make_line(30'h0600, 8'h62), 0, EXPECT_MISS));
    ids.push_back(read_line(make_line(30'h0600, 8'h62), 0, EXPECT_MISS));
    ids.push_back(read_line(make_line(30'h0601, 8'h63), 1, EXPECT_MISS));
    ids.push_back(read_line(make_line(30'h0602, 8'h66), 0, EXPECT_MISS));
    wait_cycles(80);
    if (miss_log.size() != 4)
      error($sformatf("%0d miss requests for 4 read misses", miss_log.size()));
    tags_seen = 0;
    foreach (miss_log[index])
      tags_seen[miss_log[index].tag[1:0]] = 1;
    if (tags_seen != 4'hF)
      error("the four outstanding miss requests do not use four miss-table entries");
    id = read_line(make_line(30'h0603, 8'h67), 0, EXPECT_MISS);
    wait_cycles(80);
    if (miss_log.size() != 4)
      error("a read miss was sent while the miss table was full");
    order = '{3, 1, 2, 0};
    foreach (order[index]) begin
      void'(release_id(ids[order[index]]));
      wait_cycles(index == 0 ? 40 : 7);
    end
    wait_miss(make_line(30'h0603, 8'h67));
    void'(release_id(id));
    memory_hold = 0;
    settle(2000, "after fills in another order");

    // Four absent lines take the whole table. Whichever entry a fill frees,
    // the read waiting behind them must take it and no other.
    memory_hold = 1;
    clear_logs();
    ids.delete();
    for (int index = 0; index < 4; index++)
      ids.push_back(read_line(make_line(30'h0610 + index, 8'h68 + index), 0, EXPECT_MISS));
    wait_cycles(60);
    if (miss_log.size() != 4)
      error($sformatf("%0d miss requests for 4 reads of absent lines", miss_log.size()));
    for (int entry = 0; entry < 4; entry++) begin
      line_t waiting;
      int    misses_before;
      waiting = make_line(30'h0620 + entry, 8'h6C + entry);
      id = read_line(waiting, 0, EXPECT_MISS);
      misses_before = miss_log.size();
      wait_cycles(40);
      if (miss_log.size() != misses_before)
        error($sformatf("a fifth read miss was sent with entries %b busy", {miss_tag_busy[3], miss_tag_busy[2],
                                                                              miss_tag_busy[1], miss_tag_busy[0]}));
      foreach (ids[index])
        if (miss_entry_of(ids[index]) == entry && miss_fill_held(ids[index])) begin
          void'(release_id(ids[index]));
          break;
        end
      wait_cycles(40);
      if (miss_log.size() != misses_before + 1)
        error($sformatf("%0d miss requests sent after the fill of entry %0d returned, expected one",
                        miss_log.size() - misses_before, entry));
      else if (miss_log[misses_before].line != waiting || miss_log[misses_before].tag != 6'(entry))
        error($sformatf("miss request of line %h with tag %h after entry %0d was freed", miss_log[misses_before].line,
                        miss_log[misses_before].tag, entry));
      ids.push_back(id);
    end
    release_all();
    memory_hold = 0;
    settle(2000, "after freeing each miss entry in turn");

    // Two DMA writes to one hot set, 1 to 4 clocks apart
    for (int spacing = 0; spacing < 4; spacing++) begin
      logic [7:0] set;
      set = 8'h70 + 8'(5 * spacing);
      io_lines.delete();
      for (int index = 0; index < 20; index++)
        write_line(make_line(30'h0700 + index, set), 0, rng.line_data());
      for (int index = 0; index < 4; index++) begin
        io_lines.push_back(make_line(30'h0720 + index, set));
        write_line(io_lines[index], 1, rng.line_data());
      end
      settle(3000, "after heating the set");
      line_a = make_line(30'h0730, set);
      line_b = make_line(30'h0731, set);
      write_line(line_a, 1, rng.line_data());
      if (spacing > 0)
        gap(spacing);
      write_line(line_b, 1, rng.line_data());
      settle(2000, "after two DMA writes to a hot set");
      void'(read_line(line_a, 1));
      void'(read_line(line_b, 1));
      foreach (io_lines[index])
        void'(read_line(io_lines[index], 1));
      settle(2000, "after reading the hot set");
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: ioways
  // ==========================================================================
  // Poll EPOCHS from shortly before an expected epoch end until it moves.
  task automatic wait_epoch_end(longint expected, logic [15:0] previous, output longint at);
    logic [15:0] value;
    while (cycle < expected - 150)
      @(cycle_done);
    at = -1;
    for (int count = 0; count < 60; count++) begin
      register_read(REG_EPOCHS, value);
      if (value != previous) begin
        at = cycle;
        if (value != previous + 1)
          error($sformatf("EPOCHS went from %0d to %0d", previous, value));
        return;
      end
    end
    error($sformatf("EPOCHS still %0d long after cycle %0d", previous, expected));
  endtask

  task automatic run_ioways();
    longint epoch_end;
    longint measured;
    int      unread_plan[9];
    int      miss_plan[9];
    int      unread_goal;
    int      misses;
    int      expected_ways;
    int      fewest;
    int      most;
    int      grow;
    int      shrink;
    int      io_set;
    int      core_set;
    int      tag;
    line_t   demoted[$];

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 30;
    io_ways_now = 4;
    grow = 4;
    shrink = 8;
    register_expect(REG_IO_WAYS, 4, "after reset");
    register_write(REG_IO_GROW, grow);
    register_write(REG_IO_SHRINK, shrink);

    // Two epochs of core misses shrink the mask to 2 ways, then unread DMA
    // evictions grow it to 8. Epochs 2 and 8 have both, so the mask grows
    // in epoch 2 and shrinks in epoch 8, where it is full.
    unread_plan = '{1, 1, 5, 5, 5, 5, 5, 5, 5};
    miss_plan   = '{9, 9, 9, 0, 0, 0, 0, 0, 9};
    fewest = io_ways_now;
    most = io_ways_now;
    epoch_end = core_release_at + EPOCH_CYCLES;
    io_set = 8'h80;
    core_set = 8'hC0;
    tag = 30'h0800;
    foreach (unread_plan[epoch]) begin
      unread_goal = unread_plan[epoch];
      misses = miss_plan[epoch];
      while (cycle < epoch_end - EPOCH_CYCLES + 400)
        @(cycle_done);
      register_expect(REG_IO_WAYS, io_ways_now, $sformatf("in epoch %0d", epoch));
      clear_logs();
      unread_evictions = 0;

      // DMA writes to a fresh set until the goal of unread evictions
      if (epoch == 1) begin
        demoted.delete();
        for (int index = 0; index < io_ways_now; index++) begin
          demoted.push_back(make_line(tag++, io_set));
          tracked_write(demoted[index], 1, rng.line_data());
        end
        tracked_write(demoted[2], 1, rng.line_data());
        tracked_read(demoted[1], 0);
        tracked_write(demoted[1], 1, rng.line_data());
      end
      while (unread_evictions < unread_goal)
        tracked_write(make_line(tag++, io_set), 1, rng.line_data());

      // Core read misses in another fresh set
      for (int index = 0; index < misses; index++)
        void'(read_line(make_line(tag++, core_set), 0, EXPECT_MISS));
      settle(3000, $sformatf("after the activity of epoch %0d", epoch));
      check_victims($sformatf("epoch %0d", epoch));
      if (epoch == 1 && (writeback_log.size() == 0 || writeback_log[0].line != demoted[2]))
        error("the line that a DMA write hit unread was not the next victim");
      if (cycle > epoch_end - 300)
        error($sformatf("activity of epoch %0d ran into its end", epoch));
      io_set++;
      core_set++;

      // The epoch end moves the mask by one way at most
      if (unread_evictions >= grow && io_ways_now < 8)
        expected_ways = io_ways_now + 1;
      else if (misses >= shrink && io_ways_now > 2)
        expected_ways = io_ways_now - 1;
      else
        expected_ways = io_ways_now;
      wait_epoch_end(epoch_end, epoch, measured);
      if (epoch == 0 ? (measured < epoch_end - 150 || measured > epoch_end + 450)
                     : (measured < epoch_end - 150 || measured > epoch_end + 150))
        error($sformatf("epoch %0d ended in cycle %0d, expected near %0d", epoch, measured, epoch_end));
      if (epoch == 0 && measured > 0)
        epoch_end = measured;
      register_expect(REG_IO_UNREAD, unread_evictions, $sformatf("after epoch %0d", epoch));
      register_expect(REG_CORE_MISSES, misses, $sformatf("after epoch %0d", epoch));
      register_expect(REG_IO_WAYS, expected_ways, $sformatf("after epoch %0d", epoch));
      $display("ioways: epoch %0d, %0d unread evictions, %0d core misses, %0d to %0d ways", epoch,
               unread_evictions, misses, io_ways_now, expected_ways);
      io_ways_now = expected_ways;
      fewest = io_ways_now < fewest ? io_ways_now : fewest;
      most = io_ways_now > most ? io_ways_now : most;
      epoch_end += EPOCH_CYCLES;
    end
    if (fewest != 2 || most != 8)
      error($sformatf("the mask went from %0d to %0d ways, not from 2 to 8", fewest, most));
    finish_run();
  endtask

  // ==========================================================================
  // Run: walk
  // ==========================================================================
  task automatic run_walk();
    line_t  hits[$];
    line_t  io_lines[$];
    int     set_hot;
    int     set_other;
    int     set_patch;
    int     tag;
    int     rate;
    longint span;
    strand_set_model model;

    start_up();
    io_ways_now = 4;
    set_hot = 8'h21;
    set_other = 8'h35;
    set_patch = 8'h5A;
    for (int set = 0; set < 256; set++)
      if (set != set_hot && set != set_other && set != set_patch)
        hits.push_back(make_line(30'h0900, set));
    foreach (hits[index])
      write_line(hits[index], 0, rng.line_data());
    settle(3000, "after the preload");

    // Four DMA lines and sixteen core lines make each set hot
    tag = 30'h0A00;
    clear_logs();
    for (int pick = 0; pick < 2; pick++) begin
      int set;
      set = pick == 0 ? set_hot : set_other;
      for (int index = 0; index < 4; index++)
        tracked_write(make_line(tag++, set), 1, rng.line_data());
      for (int index = 0; index < 16; index++)
        tracked_write(make_line(tag++, set), 0, rng.line_data());
    end
    settle(3000, "after heating two sets");
    check_victims("heating");

    // In a hot set the newest DMA line is the next victim
    clear_logs();
    io_lines.push_back(make_line(tag++, set_hot));
    io_lines.push_back(make_line(tag++, set_hot));
    tracked_write(io_lines[0], 1, rng.line_data());
    tracked_write(io_lines[1], 1, rng.line_data());
    settle(2000, "after the hot DMA writes");
    check_victims("hot insertion");
    if (writeback_log.size() != 2 || writeback_log[1].line != io_lines[0])
      error("the DMA line inserted into a hot set was not the next victim");

    // Up to 63 allocations, then the 64th starts a walk under read hits
    model = tracked(make_line(0, set_hot));
    while (model.fill_count < 63)
      tracked_write(make_line(tag++, set_hot), 0, rng.line_data());
    settle(3000, "before the walk");
    check_victims("before the walk");
    register_expect(REG_WALKS, 0, "before the 64th allocation");
    tracked_write(make_line(tag++, set_hot), 0, rng.line_data());
    gap(4);
    read_stream(hits, 0, EXPECT_HIT, rate, span);
    $display("walk: read hits at %0d lines per kclk during the walk", rate);
    if (rate < TARGET_READ_HIT_LINES_PER_KCLK)
      error($sformatf("read hits at %0d lines per kclk during a walk", rate));
    settle(2000, "after the walk");
    register_expect(REG_WALKS, 1, "after the 64th allocation");
    foreach (set_models[set])
      set_models[set].fill_count = 0;

    // After the walk neither set is hot
    clear_logs();
    for (int index = 0; index < 3; index++) begin
      tracked_write(make_line(tag++, set_other), 1, rng.line_data());
      tracked_write(make_line(tag++, set_hot), 1, rng.line_data());
    end
    settle(2000, "after the walk");
    check_victims("after the walk");
    register_expect(REG_WALKS, 1, "at the end");

    // A read hit to the line that would be the next victim, followed in the
    // next cycle by an allocation in the same set. The allocation must see
    // the new age of the hit.
    clear_logs();
    for (int index = 0; index < 12; index++)
      tracked_write(make_line(tag++, set_patch), 0, rng.line_data());
    settle(1000, "after filling the core ways");
    model = tracked(make_line(0, set_patch));
    for (int round = 0; round < 4; round++) begin
      line_t newest;
      newest = model.line[model.next_victim(0, io_ways_now)];
      model.read_hit(model.find(newest), 0);
      void'(read_line(newest, 0, EXPECT_HIT));
      tracked_write(make_line(tag++, set_patch), 0, rng.line_data());
    end
    settle(1000, "after the hits right before allocations");
    check_victims("hits right before allocations");

    // The same with the allocation one to four cycles behind the hit, so
    // that the hit's age row is in dispatch or in access at its compare
    clear_logs();
    for (int spacing = 1; spacing <= 4; spacing++) begin
      line_t  oldest;
      longint offsets[$];
      oldest = model.line[model.next_victim(0, io_ways_now)];
      model.read_hit(model.find(oldest), 0);
      if (model.line[model.next_victim(0, io_ways_now)] == oldest)
        error("the read hit does not change the next victim, so the case proves nothing");
      start_accept_log();
      void'(read_line(oldest, 0, EXPECT_HIT));
      if (spacing > 1)
        gap(spacing - 1);
      tracked_write(make_line(tag++, set_patch), 0, rng.line_data());
      wait_sent();
      offsets = '{0, spacing};
      expect_offsets(offsets, $sformatf("allocation %0d cycles behind a hit", spacing));
    end
    settle(1000, "after the spaced hits and allocations");
    check_victims("allocations one to four cycles behind a hit");
    finish_run();
  endtask

  // ==========================================================================
  // Run: ring
  // ==========================================================================
  task automatic run_ring();
    logic [15:0] value;
    logic [15:0] header;
    logic [15:0] data;
    logic [15:0] expected;
    packet_t     packet;
    int          status;
    int          latency;
    int          unknown[5];

    start_up();

    // Reset values
    for (int address = 0; address < REGISTER_COUNT; address++)
      register_expect(address, registers.value[address], "after reset");

    // Requests for further nodes are forwarded two cycles later, less one hop
    for (int index = 0; index < 12; index++) begin
      header = rng.next();
      header[15:10] = rng.range(1, 63);
      header[8] = 1'b0;
      if (index == 0)
        header = ring_header(1, 1, 0, REG_SCRATCH, 0);
      data = rng.next();
      ring_send(header, data);
      for (int count = 0; count < 8 && ring_received.size() == 0; count++)
        @(ring_done);
      if (ring_received.size() == 0) begin
        error($sformatf("ring request %h with hops left was not forwarded", header));
        continue;
      end
      packet = ring_received.pop_front();
      expected = header;
      expected[15:10] = header[15:10] - 1;
      if (packet.header != expected || packet.data != data)
        error($sformatf("ring request %h %h forwarded as %h %h", header, data, packet.header, packet.data));
      if (packet.cycle - ring_header_sent != 2)
        error($sformatf("ring request forwarded %0d cycles after it arrived", packet.cycle - ring_header_sent));
    end
    register_expect(REG_SCRATCH, 0, "after a forwarded write");

    // Responses pass unchanged
    for (int index = 0; index < 6; index++) begin
      header = rng.next();
      header[8] = 1'b1;
      if (index == 0)
        header[15:10] = 0;
      data = rng.next();
      ring_send(header, data);
      for (int count = 0; count < 8 && ring_received.size() == 0; count++)
        @(ring_done);
      if (ring_received.size() == 0) begin
        error($sformatf("ring response %h was not passed on", header));
        continue;
      end
      packet = ring_received.pop_front();
      if (packet.header != header || packet.data != data)
        error($sformatf("ring response %h %h passed on as %h %h", header, data, packet.header, packet.data));
    end

    // Writes and reads of every register
    for (int address = 0; address < REGISTER_COUNT; address++) begin
      value = rng.next();
      if (address == REG_INJECT)
        value[15] = 1'b0;
      if (address == REG_IO_GROW || address == REG_IO_SHRINK)
        value[15] = 1'b1;
      register_write(address, value);
      if (address != REG_EPOCHS)
        register_expect(address, registers.value[address], "after a write");
    end
    register_write(REG_INJECT, 0);
    register_write(REG_INJECT_WORDS, 0);
    register_write(REG_IO_GROW, 16);
    register_write(REG_IO_SHRINK, 64);

    // Addresses with no register
    unknown = '{15, 16, 31, 42, 63};
    foreach (unknown[index]) begin
      ring_access(index % 2, unknown[index], rng.next(), status, value, latency);
      if (status != STATUS_NO_SUCH)
        error($sformatf("access to register %h ended with status %0d, expected 2", unknown[index], status));
    end

    // A request cut short upstream, as a ring reset there can leave it, is
    // removed with no response and no effect
    register_write(REG_SCRATCH, 16'h3C3C);
    for (int pick = 0; pick < 2; pick++) begin
      int address;
      address = pick == 0 ? REG_SCRATCH : REG_IO_GROW;
      ring_transmit.push_back({1'b1, ring_header(0, 1, 0, address, 0)});
      ring_transmit.push_back({1'b0, 16'h0000});
      while (ring_transmit.size() != 0)
        @(ring_done);
      wait_ring_cycles(16);
      if (ring_received.size() != 0) begin
        error($sformatf("request of register %h with no data flit was answered with %h %h", address,
                        ring_received[0].header, ring_received[0].data));
        ring_received.delete();
      end
      register_expect(address, registers.value[address], "after a request with no data flit");
    end

    // A packet that arrives while a response is due passes first, and the
    // response follows it whole
    for (int spacing = 0; spacing < 2; spacing++) begin
      logic [15:0] written;
      written = rng.next();
      header = ring_header(rng.range(1, 63), rng.range(0, 1), 0, rng.range(0, 63), 0);
      data = rng.next();
      ring_transmit.push_back({1'b1, ring_header(0, 1, 0, REG_SCRATCH, 0)});
      ring_transmit.push_back({1'b1, written});
      repeat (spacing)
        ring_transmit.push_back({1'b0, 16'h0000});
      ring_transmit.push_back({1'b1, header});
      ring_transmit.push_back({1'b1, data});
      while (ring_transmit.size() != 0)
        @(ring_done);
      for (int count = 0; count < 16 && ring_received.size() < 2; count++)
        @(ring_done);
      expected = header;
      expected[15:10] = header[15:10] - 1;
      if (ring_received.size() != 2)
        error($sformatf("%0d packets left the node for a response and a passing packet", ring_received.size()));
      else begin
        if (ring_received[0].header != expected || ring_received[0].data != data)
          error($sformatf("passing packet %h %h left as %h %h, ahead of the response", header, data,
                          ring_received[0].header, ring_received[0].data));
        if (ring_received[1].header != ring_header(0, 1, 1, REG_SCRATCH, STATUS_DONE) ||
            ring_received[1].data != written)
          error($sformatf("response %h %h behind a passing packet, expected %h %h", ring_received[1].header,
                          ring_received[1].data, ring_header(0, 1, 1, REG_SCRATCH, STATUS_DONE), written));
      end
      ring_received.delete();
      void'(registers.write(REG_SCRATCH, written));
    end
    register_expect(REG_SCRATCH, registers.value[REG_SCRATCH], "after responses behind passing packets");

    // A counter with a count clears when written
    arm_data_injection(8'h01, 8'h10, 0);
    write_line(make_line(30'h0A00, 8'h3C), 0, rng.line_data());
    void'(read_line(make_line(30'h0A00, 8'h3C), 0, EXPECT_HIT));
    settle(1000, "after a corrected read");
    registers.count(REG_DATA_FIXED);
    counter_expect(REG_DATA_FIXED, "after a corrected read");
    register_write(REG_DATA_FIXED, 16'h1234);
    register_expect(REG_DATA_FIXED, 0, "after a write");
    finish_run();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  task automatic ring_poll();
    while (ring_poll_run) begin
      register_expect(REG_IO_GROW, registers.value[REG_IO_GROW], "while traffic runs");
      ring_poll_count++;
      wait_ring_cycles(3);
    end
  endtask

  // A packet with hops left must leave two ring cycles after it arrived
  task automatic expect_forwarded(logic [15:0] header, logic [15:0] data, string where);
    packet_t packet;
    logic [15:0] expected;
    ring_send(header, data);
    for (int count = 0; count < 8 && ring_received.size() == 0; count++)
      @(ring_done);
    if (ring_received.size() == 0) begin
      error($sformatf("ring request %h was not forwarded %s", header, where));
      return;
    end
    packet = ring_received.pop_front();
    expected = header;
    expected[15:10] = header[15:10] - 1;
    if (packet.header != expected || packet.data != data || packet.cycle - ring_header_sent != 2)
      error($sformatf("ring request %h %h forwarded %s as %h %h after %0d cycles", header, data, where,
                      packet.header, packet.data, packet.cycle - ring_header_sent));
  endtask

  // A core reset that cuts a stream of read hits to one sub-bank of bank 0.
  // The reset must leave no trace in the data error counters, and the first
  // request after it must miss. The egress holds no credit, so that nine
  // reads reach the bank back to back and none leaves the slice.
  // ring_rst_n falls at the given fraction of a ring period after a rising
  // edge of ring_clk while the node forwards a packet stream. From the
  // second edge that samples it low the node is in reset and
  // ring_out_valid must be low.
  task automatic ring_reset_at_phase(real phase);
    string where;
    bit    valid_before;
    bit    failed;
    where = $sformatf("ring reset falling %0.2f of a ring period after an edge", phase);
    for (int index = 0; index < 12; index++) begin
      ring_transmit.push_back({1'b1, ring_header(3, 1, 0, REG_IO_GROW, 0)});
      ring_transmit.push_back({1'b1, 16'(index)});
    end
    while (ring_transmit.size() > 12)
      @(ring_done);
    @(posedge ring_clk);
    #(phase * ring_period_ns);
    ring_rst_n_drive = 0;
    ring_rst_n = 1'b0;

    // First edge that samples the reset
    @(posedge ring_clk);
    ring_reset_active = 1;
    ring_reset_at = ring_cycle;
    ring_transmit.delete();
    valid_before = 0;
    repeat (7) begin
      #(ring_period_ns / 8.0);
      valid_before |= ring_out_valid === 1'b1;
    end
    if (!valid_before)
      error($sformatf("%s: ring_out_valid was low before the second edge, the case needs it high", where));

    // From the second edge on
    failed = 0;
    for (int edge_count = 2; edge_count < 8; edge_count++) begin
      @(posedge ring_clk);
      repeat (7) begin
        #(ring_period_ns / 8.0);
        if (!failed && ring_out_valid !== 1'b0) begin
          error($sformatf("%s: ring_out_valid %b after edge %0d", where, ring_out_valid, edge_count));
          failed = 1;
        end
      end
    end

    wait_ring_cycles(2);
    ring_rst_n_drive = 1;
    @(ring_done);
    ring_reset_active = 0;
    registers.reset_ring();
    wait_ring_cycles(4);
    ring_received.delete();
  endtask

  task automatic reset_during_read_stream(int subbank, logic [7:0] set);
    line_t       target;
    logic [15:0] id;
    longint      first_sent;
    string       where;
    where = $sformatf("after a reset during reads of sub-bank %0d", subbank);

    // Core lines fill the ways below the sub-bank first, and sub-bank 3 is
    // reached through way 12, the first I/O way
    for (int index = 0; index < (subbank == 3 ? 0 : 4 * subbank); index++)
      write_line(make_line(30'h0B80 + index, set), 0, rng.line_data());
    target = make_line(30'h0B90, set);
    write_line(target, subbank == 3, rng.line_data());
    settle(1000, $sformatf("before the reads of sub-bank %0d", subbank));

    down_mode = DOWN_WITHHOLD;
    out_crd_link_drive = 0;
    wait_cycles(4);
    out_crd_link_drive = 1;
    wait_cycles(4);
    id = read_line(target, subbank == 3, EXPECT_HIT);
    sent_at.delete(id);
    for (int index = 1; index < 12; index++)
      void'(read_line(target, subbank == 3, EXPECT_HIT));
    while (!sent_at.exists(id) || sent_at[id] < 0)
      @(cycle_done);
    first_sent = sent_at[id];
    while (cycle < first_sent + 6)
      @(cycle_done);
    core_reset_assert();
    wait_cycles(24);
    down_mode = DOWN_AT_ONCE;
    core_reset_release();

    wait_until_up(2000, where);
    id = read_line(target, 0, EXPECT_MISS);
    wait_read(id);
    if (sent_at.exists(id) && sent_at[id] != in_up_since + 1)
      error($sformatf("first request %s sent in cycle %0d of the loop", where, sent_at[id] - in_up_since));
    settle(1000, where);
    counter_expect(REG_DATA_FIXED, where);
    counter_expect(REG_DATA_LOST, where);
  endtask

  task automatic run_core_reset();
    line_t  pool[$];
    line_t  dirty[$];
    logic [15:0] id;
    logic [15:0] value;
    int     status;
    int     latency;
    int     offsets[4];
    real    phases[4];

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 60;
    phases = '{0.1, 0.4, 0.6, 0.9};
    register_write(REG_SCRATCH, 16'h5A5A);
    register_write(REG_IO_GROW, 16'h0033);
    register_write(REG_IO_SHRINK, 16'h0044);
    for (int index = 0; index < 16; index++) begin
      dirty.push_back(make_line(30'h0B00 + index, 8'h10 + index));
      write_line(dirty[index], 0, rng.line_data());
    end
    for (int index = 0; index < 512; index++)
      pool.push_back(make_line(30'h0B40 + index / 32, 8'h40 + index % 32));

    // Traffic in both directions and ring accesses, then the reset
    ring_poll_run = 1;
    traffic_stop = 0;
    fork
      ring_poll();
      traffic(EPOCH_CYCLES, pool, 45, 25, 25, 4, 32);
    join_none
    wait_cycles(1500);
    ring_poll_run = 0;
    while (ring_busy)
      @(ring_done);
    if (ring_poll_count == 0)
      error("no ring access completed during the traffic");
    fork
      begin
        ring_access(1, REG_IO_SHRINK, 16'h0055, status, value, latency);
      end
      begin
        while (ring_transmit.size() != 1)
          @(ring_done);
        if (reads.size() == 0 || requests.size() == 0 || memory_pending.size() == 0)
          error("the slice was idle when the core reset asserted");
        core_reset_assert();
      end
    join
    if (status != STATUS_DONE && status != STATUS_IN_RESET)
      error($sformatf("access cut by the core reset ended with status %0d", status));

    // Only the ring domain answers during the reset
    wait_ring_cycles(6);
    void'(probe_read(dirty[0]));
    probe_write(dirty[1], rng.line_data());
    ring_access(0, REG_IO_GROW, 0, status, value, latency);
    if (status != STATUS_IN_RESET || latency > 8)
      error($sformatf("core register read in reset: status %0d after %0d ring cycles", status, latency));
    ring_access(1, REG_IO_WAYS, 16'h0007, status, value, latency);
    if (status != STATUS_IN_RESET || latency > 8)
      error($sformatf("core register write in reset: status %0d after %0d ring cycles", status, latency));
    register_write(REG_SCRATCH, 16'hA5A5);
    register_expect(REG_SCRATCH, 16'hA5A5, "during the core reset");
    expect_forwarded(ring_header(3, 1, 0, REG_IO_GROW, 0), 16'h6C6C, "during the core reset");
    wait_cycles(40);

    // Messages in the first cycles after the reset ends are refused, and a
    // core register read then ends with status 1 or gives the reset value
    @(cycle_done);
    rst_n_drive = 1;
    traffic_stop = 0;
    void'(probe_read(dirty[4]));
    probe_write(dirty[5], rng.line_data());
    @(cycle_done);
    core_reset_active = 0;
    core_release_at = cycle;
    fork
      begin
        int          first_status;
        int          first_latency;
        logic [15:0] first_value;
        ring_access(0, REG_IO_GROW, 16'h0, first_status, first_value, first_latency);
        if (!(first_status == STATUS_IN_RESET || (first_status == STATUS_DONE && first_value == 16'd16)))
          error($sformatf("core register read as the core reset ends: status %0d, value %h", first_status, first_value));
      end
    join_none

    // During the walk messages are still refused
    wait_cycles(100);
    void'(probe_read(dirty[2]));
    probe_write(dirty[3], rng.line_data());

    // The first request in the loop's first usable cycle is served
    wait_until_up(2000, "after the core reset");
    id = read_line(dirty[0], 0, EXPECT_MISS);
    check_ramp(REQUEST_SLOTS, FILL_SLOTS, "after the core reset", 1);
    if (sent_at.exists(id) && sent_at[id] != in_up_since + 1)
      error($sformatf("first request sent in cycle %0d of the loop", sent_at[id] - in_up_since));
    foreach (dirty[index])
      void'(read_line(dirty[index], 0, index == 0 ? EXPECT_ANY : EXPECT_MISS));
    settle(3000, "after the core reset");

    // Registers 1 to 14 are back at their reset values
    for (int address = 0; address < REGISTER_COUNT; address++)
      register_expect(address, address == REG_SCRATCH ? 16'hA5A5 : registers.value[address], "after the core reset");

    // A core-register access that the reset cuts ends with status 1 or completes
    offsets = '{0, 1, 2, 4};
    foreach (offsets[index]) begin
      fork
        begin
          ring_access(index % 2, REG_IO_SHRINK, 16'h0066, status, value, latency);
        end
        begin
          while (ring_transmit.size() != 1)
            @(ring_done);
          wait_ring_cycles(offsets[index]);
          core_reset_assert();
        end
      join
      if (status != STATUS_DONE && status != STATUS_IN_RESET)
        error($sformatf("access cut %0d ring cycles in ended with status %0d", offsets[index], status));
      wait_cycles(24);
      core_reset_release();
      register_expect(REG_SCRATCH, 16'hA5A5, "after a cut access");
      wait_until_up(2000, "after a cut access");
      wait_cycles(40);
      register_expect(REG_IO_SHRINK, 64, "after a cut access");
    end

    // Settings written just before a core reset are cleared by it
    register_write(REG_INJECT_WORDS, 16'h00A5);
    core_reset_assert();
    wait_cycles(24);
    core_reset_release();
    wait_cycles(16);
    register_expect(REG_INJECT_WORDS, 0, "after a core reset");
    wait_until_up(2000, "after the last core reset");
    foreach (dirty[index])
      void'(read_line(dirty[index], 0));
    settle(3000, "after the last core reset");

    // Resets in the middle of read hits to each sub-bank of bank 0
    for (int subbank = 0; subbank < 4; subbank++)
      reset_during_read_stream(subbank, 8'hA0 + 8'(4 * subbank));

    // A core reset while read data leaves every cycle. Once out_link has
    // fallen no message may be presented, and the line must miss after it.
    begin
      line_t       target;
      logic [15:0] id;
      target = make_line(30'h0BA0, 8'hB1);
      write_line(target, 0, rng.line_data());
      settle(1000, "before the reads at full rate");
      for (int index = 0; index < 40; index++)
        void'(read_line(target, 0, EXPECT_HIT));
      while (requests.size() > 24 || cycle - last_message > 1)
        @(cycle_done);
      core_reset_assert();
      wait_cycles(24);
      core_reset_release();
      wait_until_up(2000, "after the reset at full rate");
      id = read_line(target, 0, EXPECT_MISS);
      wait_read(id);
      settle(1000, "after the reset at full rate");
    end

    // Resets at four phases of clk, under traffic and during the credit
    // ramp of an ingress link-up, so that the link and credits are high
    // when the reset reaches the ingress
    foreach (phases[index]) begin
      traffic_stop = 0;
      fork
        traffic(400, pool, 45, 25, 25, 4, 32);
      join_none
      wait_cycles(200);
      in_link_drive = 0;
      wait_cycles(4);
      in_link_drive = 1;
      wait_until_up(100, "before a reset at a phase of clk");
      core_reset_at_phase(phases[index]);
      wait_cycles(24);
      core_reset_release();
      wait_until_up(2000, "after a reset at a phase of clk");
    end
    settle(3000, "after the resets at phases of clk");
    finish_run();
  endtask

  // ==========================================================================
  // Run: ring_reset
  // ==========================================================================
  task automatic run_ring_reset();
    line_t  pool[$];
    logic [15:0] value;
    int     status;
    int     latency;
    real    phases[4];

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 50;
    phases = '{0.1, 0.4, 0.6, 0.9};
    register_write(REG_SCRATCH, 16'h1234);
    register_write(REG_IO_GROW, 16'h0021);
    for (int index = 0; index < 384; index++)
      pool.push_back(make_line(30'h0C00 + index / 24, 8'h20 + index % 24));

    fork
      traffic(3000, pool, 45, 25, 25, 4, 32);
      begin
        wait_cycles(400);

        // Resets at four phases of ring_clk while packets pass the node
        foreach (phases[index])
          ring_reset_at_phase(phases[index]);
        register_write(REG_SCRATCH, 16'h1234);

        for (int round = 0; round < 2; round++) begin
          // Ring reset in the middle of an access, which may be lost
          fork
            ring_access(round, round == 0 ? REG_IO_GROW : REG_IO_SHRINK, 16'h0077, status, value, latency, 40);
            begin
              while (ring_transmit.size() != 1)
                @(ring_done);
              wait_ring_cycles(round + 1);
              ring_rst_n_drive = 0;
              @(ring_done);
              ring_reset_active = 1;
              ring_reset_at = ring_cycle;
            end
          join

          // A request for this node and one with hops left, both during the
          // reset, are lost
          ring_received.delete();
          ring_send(ring_header(0, 1, 0, REG_SCRATCH, 0), 16'hBEEF);
          ring_send(ring_header(2, 1, 0, REG_IO_GROW, 0), 16'h0F0F);
          wait_ring_cycles(8);
          ring_rst_n_drive = 1;
          @(ring_done);
          ring_reset_active = 0;
          registers.reset_ring();
          if (ring_received.size() != 0)
            error($sformatf("%0d ring packets left the node from a ring reset", ring_received.size()));
          ring_received.delete();

          // First ring cycle after the two synchronizer stages
          wait_ring_cycles(1);
          register_expect(REG_SCRATCH, 0, "after the ring reset");
          register_expect(REG_IO_GROW, 16'h0021, "after the ring reset");
          register_read(REG_IO_SHRINK, value);
          if (value != 16'h0040 && value != 16'h0077)
            error($sformatf("IO_SHRINK is %h after a write cut by the ring reset", value));
          register_write(REG_IO_SHRINK, 64);
          register_write(REG_SCRATCH, 16'h4321 + round);
          wait_cycles(500);
        end
      end
    join
    if (messages_seen < 500)
      error("core traffic was too light to show that it continued");
    settle(4000, "after the traffic");
    register_expect(REG_SCRATCH, 16'h4322, "at the end");
    finish_run();
  endtask

  // ==========================================================================
  // Run: ecc
  // ==========================================================================
  task automatic arm_data_injection(logic [7:0] words, logic [7:0] bits, bit lose);
    register_write(REG_INJECT_WORDS, words);
    register_write(REG_INJECT, {2'b11, 6'd0, bits});
    inject_words = words;
    inject_armed = lose;
  endtask

  task automatic run_ecc();
    line_t  line_a;
    line_t  line_b;
    line_t  line_c;
    line_t  line_d;
    line_t  line_e;
    line_t  line_g;
    line_t  line_p;
    line_t  bank_lines[$];
    line_t  set_lines[$];
    line_t  checked[$];
    logic [15:0] id;
    logic [15:0] value;
    enable_t enables;
    int     latency;
    strand_set_model model;

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 20;

    // Correctable data error
    line_a = make_line(30'h0D00, 8'h10);
    arm_data_injection(8'h05, 8'h01, 0);
    write_line(line_a, 0, rng.line_data());
    settle(1000, "after a data injection");
    register_read(REG_INJECT, value);
    if (value[15])
      error("INJECT bit 15 still set after the write it armed");
    void'(read_line(line_a, 0, EXPECT_HIT));
    void'(read_line(line_a, 0, EXPECT_HIT));
    settle(1000, "after reading a corrected line");
    registers.count(REG_DATA_FIXED, 2);
    counter_expect(REG_DATA_FIXED, "after two reads of a corrected line");
    counter_expect(REG_DATA_LOST, "after two reads of a corrected line");

    // Uncorrectable data error
    line_b = make_line(30'h0D01, 8'h11);
    arm_data_injection(8'h10, 8'h03, 1);
    write_line(line_b, 0, rng.line_data());
    settle(1000, "after a double injection");
    void'(read_line(line_b, 0, EXPECT_HIT));
    void'(read_line(line_b, 0, EXPECT_HIT));
    settle(1000, "after reading a lost word");
    registers.count(REG_DATA_LOST, 2);
    counter_expect(REG_DATA_LOST, "after two reads of a lost word");
    counter_expect(REG_DATA_FIXED, "after two reads of a lost word");

    // Each check bit flipped in all eight words, in every bank. The decoder
    // must return the written data and only count the correction.
    register_write(REG_INJECT_WORDS, 8'hFF);
    checked.delete();
    for (int bank = 0; bank < 4; bank++)
      for (int position = 0; position < 8; position++) begin
        line_t line;
        line = make_line(30'h0D40 + position, 8'(8'h80 + 4 * position + bank));
        register_write(REG_INJECT, 16'hC000 | 16'(1 << position));
        write_line(line, bank[0], rng.line_data());
        wait_sent();
        checked.push_back(line);
      end
    register_read(REG_INJECT, value);
    if (value[15])
      error("INJECT bit 15 still set after the last check-bit injection");
    foreach (checked[index])
      void'(read_line(checked[index], 0, EXPECT_HIT));
    settle(1000, "after reading the check-bit injections");
    registers.count(REG_DATA_FIXED, checked.size());
    counter_expect(REG_DATA_FIXED, "after reading every check bit flipped");
    counter_expect(REG_DATA_LOST, "after reading every check bit flipped");

    // Correctable tag error costs the read one clock
    line_c = make_line(30'h0D02, 8'h12);
    register_write(REG_INJECT, 16'h8001);
    write_line(line_c, 0, rng.line_data());
    settle(1000, "after a tag injection");
    id = read_line(line_c, 0, EXPECT_HIT);
    wait_read(id);
    latency = int'(completed_at[id] - sent_at[id]);
    if (latency != HIT_LATENCY + 1)
      error($sformatf("read with a correctable tag error took %0d clocks, expected %0d", latency, HIT_LATENCY + 1));
    id = read_line(line_c, 0, EXPECT_HIT);
    wait_read(id);
    latency = int'(completed_at[id] - sent_at[id]);
    if (latency != HIT_LATENCY)
      error($sformatf("read after the tag correction took %0d clocks, expected %0d", latency, HIT_LATENCY));
    registers.count(REG_TAG_FIXED);
    counter_expect(REG_TAG_FIXED, "after one corrected tag row");

    // Uncorrectable tag entry is dropped and counted
    line_d = make_line(30'h0D03, 8'h13);
    register_write(REG_INJECT, 16'h8003);
    write_line(line_d, 0, rng.line_data());
    settle(1000, "after a double tag injection");
    clear_logs();
    write_line(line_d, 0, rng.line_data());
    settle(1000, "after writing a lost tag entry");
    if (written_back(line_d))
      error("a tag entry with an uncorrectable error was written back");
    registers.count(REG_TAG_LOST);
    counter_expect(REG_TAG_LOST, "after one lost tag entry");
    void'(read_line(line_d, 0, EXPECT_HIT));
    line_d = make_line(30'h0D04, 8'h14);
    register_write(REG_INJECT, 16'h8003);
    write_line(line_d, 0, rng.line_data());
    settle(1000, "after a second double tag injection");
    lines.lose_line(line_d);
    void'(read_line(line_d, 0, EXPECT_MISS));
    settle(1000, "after reading a lost tag entry");
    registers.count(REG_TAG_LOST);
    counter_expect(REG_TAG_LOST, "after reading a lost tag entry");

    // Correctable tag error, then a write and a read of the same line
    line_e = make_line(30'h0D05, 8'h15);
    register_write(REG_INJECT, 16'h8001);
    write_line(line_e, 0, rng.line_data());
    settle(1000, "after a tag injection");
    void'(read_line(line_e, 0, EXPECT_HIT));
    write_line(line_e, 0, rng.line_data());
    void'(read_line(line_e, 0, EXPECT_HIT));
    settle(1000, "after the write behind a tag correction");
    registers.count(REG_TAG_FIXED);
    counter_expect(REG_TAG_FIXED, "after two corrected tag rows");

    // A fill for ownership with a dirty victim takes a tag injection. A read
    // of another line of its set follows the fill's slot token and holds for
    // the error in the cycle in which the token dispatches the merged write.
    for (int spacing = 3; spacing <= 5; spacing++) begin
      line_t resident[$];
      line_t merged;
      logic [7:0] set;
      set = 8'h16 + 8'(spacing);
      for (int index = 0; index < 12; index++) begin
        resident.push_back(make_line(30'h0D10 + index, set));
        write_line(resident[index], 0, rng.line_data());
      end
      merged = make_line(30'h0D1F, set);
      memory_hold = 1;
      partial_line(merged, 0, rng.line_data(), rng.part_enables());
      wait_ownership(merged);
      wait_cycles(20);
      register_write(REG_INJECT, 16'h8001);
      void'(release_line(merged));
      memory_hold = 0;
      gap(spacing);
      id = read_line(resident[11], 0);
      wait_read(id);
      settle(1000, "after a read behind a fill for ownership");
      void'(read_line(merged, 0, EXPECT_HIT));
      foreach (resident[index])
        void'(read_line(resident[index], 0));
      settle(1000, "after reading the set back");
      registers.count(REG_TAG_FIXED);
      counter_expect(REG_TAG_FIXED, $sformatf("after a tag injection into a fill for ownership, spacing %0d", spacing));
    end

    // Correctable tag error behind a dirty-victim fill, its bank busy behind it
    for (int round = 0; round < 3; round++) begin
      logic [7:0] fill_set;
      fill_set = 8'h20 + 8'(16 * round);
      set_lines.delete();
      bank_lines.delete();
      for (int index = 0; index < 12; index++) begin
        set_lines.push_back(make_line(30'h0E00 + index, fill_set));
        write_line(set_lines[index], 0, rng.line_data());
      end
      for (int index = 0; index < 6; index++) begin
        bank_lines.push_back(make_line(30'h0E20 + index, fill_set + 8'(4 * (index + 1))));
        write_line(bank_lines[index], 0, rng.line_data());
      end
      settle(2000, "after filling a set of dirty lines");
      register_write(REG_INJECT, 16'h8002);
      write_line(bank_lines[0] + 38'h40000, 0, rng.line_data());
      bank_lines.push_back(bank_lines[0] + 38'h40000);
      settle(1000, "after a tag injection");
      memory_hold = 1;
      line_g = make_line(30'h0E40 + round, fill_set);
      void'(read_line(line_g, 0, EXPECT_MISS));
      wait_miss(line_g);
      void'(release_line(line_g));
      void'(read_line(bank_lines[6], 0, EXPECT_HIT));
      case (round)
        0: void'(read_line(bank_lines[1], 0, EXPECT_HIT));
        1: void'(read_line(line_g, 0));
        default: write_line(bank_lines[1], 0, rng.line_data());
      endcase
      for (int index = 0; index < 24; index++) begin
        line_t line;
        line = rng.chance(50) ? set_lines[rng.range(0, 11)] : bank_lines[rng.range(0, 6)];
        if (rng.chance(60))
          void'(read_line(line, 0));
        else if (rng.chance(50))
          write_line(line, 0, rng.line_data());
        else
          partial_line(line, 0, rng.line_data(), rng.part_enables());
      end
      memory_hold = 0;
      settle(3000, "after the dense traffic");
      foreach (set_lines[index])
        void'(read_line(set_lines[index], 0));
      foreach (bank_lines[index])
        void'(read_line(bank_lines[index], 0));
      void'(read_line(line_g, 0));
      settle(3000, "after reading the bank back");
      registers.count(REG_TAG_FIXED);
    end
    counter_expect(REG_TAG_FIXED, "after the tag errors behind fills");

    // A dirty-victim allocation and a lookup of another set of its bank that
    // holds for a tag error. Behind them a read of the new line, or in the
    // other order a write to the held set. Both need the bank in one cycle
    // unless the token waits out the hold.
    set_lines.delete();
    bank_lines.delete();
    for (int index = 0; index < 12; index++) begin
      set_lines.push_back(make_line(30'h1000 + index, 8'hD2));
      bank_lines.push_back(make_line(30'h1010 + index, 8'hD6));
      write_line(set_lines[index], 0, rng.line_data());
      write_line(bank_lines[index], 0, rng.line_data());
    end
    settle(2000, "after filling two sets of one bank");
    for (int round = 0; round < 6; round++) begin
      bit     reverse;
      int     spacing;
      line_t  held;
      line_t  allocated;
      longint offsets[$];
      reverse = round[0];
      spacing = round / 2;
      held = reverse ? set_lines[round] : bank_lines[round];
      allocated = make_line(30'h1020 + round, reverse ? 8'hD6 : 8'hD2);
      if (reverse)
        bank_lines.push_back(allocated);
      else
        set_lines.push_back(allocated);
      register_write(REG_INJECT, 16'h8001);
      write_line(held, 0, rng.line_data());
      settle(1000, "after a tag injection");
      start_accept_log();
      write_line(allocated, 0, rng.line_data());
      if (spacing > 0)
        gap(spacing);
      id = read_line(held, 0, EXPECT_HIT);
      if (reverse)
        write_line(set_lines[round + 6], 0, rng.line_data());
      else
        void'(read_line(allocated, 0, EXPECT_HIT));
      wait_sent();
      offsets = '{0, spacing + 1, spacing + 2};
      expect_offsets(offsets, $sformatf("allocation and held lookup, round %0d", round));
      settle(1000, "after an allocation beside a held lookup");
      registers.count(REG_TAG_FIXED);
      counter_expect(REG_TAG_FIXED, $sformatf("after the held lookup of round %0d", round));
    end
    foreach (set_lines[index])
      void'(read_line(set_lines[index], 0));
    foreach (bank_lines[index])
      void'(read_line(bank_lines[index], 0));
    settle(3000, "after reading both sets back");
    counter_expect(REG_TAG_FIXED, "after the allocations beside held lookups");

    // A read hit of the oldest line, a lookup of another set that holds for
    // a tag error, and a read hit of the first set during the hold. The
    // ages written by the last read must keep the first read's update.
    clear_logs();
    register_read(REG_IO_WAYS, value);
    io_ways_now = int'(value);
    for (int index = 0; index < 16 - io_ways_now; index++)
      tracked_write(make_line(30'h1040 + index, 8'hC1), 0, rng.line_data());
    line_e = make_line(30'h1060, 8'hC5);
    write_line(line_e, 0, rng.line_data());
    settle(2000, "after filling the tracked set");
    model = tracked(make_line(0, 8'hC1));
    for (int round = 0; round < 4; round++) begin
      line_t  oldest;
      line_t  other;
      int     way;
      longint offsets[$];
      register_write(REG_INJECT, 16'h8001);
      write_line(line_e, 0, rng.line_data());
      settle(1000, "after a tag injection");
      oldest = model.line[model.next_victim(0, io_ways_now)];
      way = model.find(oldest);
      model.read_hit(way, 0);
      other = model.line[(way + 1 + round) % (16 - io_ways_now)];
      model.read_hit(model.find(other), 0);
      start_accept_log();
      void'(read_line(oldest, 0, EXPECT_HIT));
      if (round[0])
        gap(1);
      id = read_line(line_e, 0, EXPECT_HIT);
      if (round[1])
        gap(1);
      void'(read_line(other, 0, EXPECT_HIT));
      gap(8);
      tracked_write(make_line(30'h1070 + round, 8'hC1), 0, rng.line_data());
      wait_sent();
      offsets.push_back(0);
      offsets.push_back(1 + round[0]);
      offsets.push_back(2 + round[0] + round[1]);
      offsets.push_back(11 + round[0] + round[1]);
      expect_offsets(offsets, $sformatf("hit, held lookup and hit, round %0d", round));
      wait_read(id);
      latency = int'(completed_at[id] - sent_at[id]);
      if (latency != HIT_LATENCY + 1)
        error($sformatf("round %0d: the lookup with a tag error took %0d clocks, expected %0d", round, latency,
                        HIT_LATENCY + 1));
      settle(1000, "after a hit during a hold");
      registers.count(REG_TAG_FIXED);
    end
    check_victims("hits around a held lookup");
    counter_expect(REG_TAG_FIXED, "after the hits around held lookups");

    // Partial writes onto an uncorrectable word poison it whatever the data
    register_write(REG_POISONED, 0);
    for (int pick = 0; pick < 2; pick++) begin
      int word;
      word = pick == 0 ? 1 : 6;
      line_p = make_line(30'h0F00 + word, 8'h30 + word);
      arm_data_injection(8'(1 << word), 8'h03, 1);
      write_line(line_p, 0, rng.line_data());
      settle(1000, "after injecting a lost word");
      register_write(REG_DATA_LOST, 0);
      for (int round = 0; round < 8; round++) begin
        enables = rng.part_enables();
        enables[8*word +: 8] = rng.next();
        if (enables[8*word +: 8] == 8'hFF)
          enables[8*word] = 1'b0;
        if (enables == '0)
          enables[8*((word + 3) % 8)] = 1'b1;
        partial_line(line_p, 0, rng.line_data(), enables);
        void'(read_line(line_p, 0, EXPECT_HIT));
      end
      settle(1000, "after partial writes onto a lost word");
      registers.count(REG_POISONED, 8);
      registers.count(REG_DATA_LOST, 16);
      counter_expect(REG_POISONED, "after partial writes onto a lost word");
      counter_expect(REG_DATA_LOST, "after eight merge reads and eight reads of a lost word");
      register_write(REG_DATA_LOST, 0);
      for (int round = 0; round < 3; round++)
        void'(read_line(line_p, 0, EXPECT_HIT));
      settle(1000, "after reading a poisoned line");
      registers.count(REG_DATA_LOST, 3);
      counter_expect(REG_DATA_LOST, "after three reads of a poisoned line");

      // The merge read of the overwrite still finds the poisoned word
      enables = rng.part_enables();
      enables[8*word +: 8] = 8'hFF;
      partial_line(line_p, 0, rng.line_data(), enables);
      void'(read_line(line_p, 0, EXPECT_HIT));
      settle(1000, "after overwriting the poisoned word");
      registers.count(REG_DATA_LOST);
      counter_expect(REG_POISONED, "after overwriting the poisoned word");
      counter_expect(REG_DATA_LOST, "after overwriting the poisoned word");
    end

    // Whole-word overwrites of lost words, in both merge entries
    for (int round = 0; round < 2; round++) begin
      line_t pair[2];
      int clean;
      clean = 7 * round;
      foreach (pair[entry]) begin
        pair[entry] = make_line(30'h0F40 + round, 8'h60 + 8'(16 * entry) + 8'(round));
        arm_data_injection(~8'(1 << clean), 8'h03, 1);
        write_line(pair[entry], 0, rng.line_data());
        settle(1000, "after injecting lost words");
      end

      // Two partial writes back to back hold both entries of the bank. Every
      // lost word is wholly enabled and the clean word only in part, so a
      // poison flag from either write is wrong.
      foreach (pair[entry]) begin
        enables = '1;
        enables[8*clean +: 8] = rng.next();
        if (enables == '1)
          enables[8*clean] = 1'b0;
        partial_line(pair[entry], 0, rng.line_data(), enables);
      end
      foreach (pair[entry])
        void'(read_line(pair[entry], 0, EXPECT_HIT));
      settle(1000, "after overwriting lost words");
      registers.count(REG_DATA_LOST, 2);
      counter_expect(REG_POISONED, "after overwriting lost words");
      counter_expect(REG_DATA_LOST, "after overwriting lost words");
    end

    // A lost word leaves in a writeback with err set
    line_p = make_line(30'h0F10, 8'h38);
    arm_data_injection(8'h04, 8'h03, 1);
    write_line(line_p, 0, rng.line_data());
    settle(1000, "after injecting a lost word");
    register_write(REG_DATA_LOST, 0);
    clear_logs();
    for (int index = 0; index < 12; index++)
      write_line(make_line(30'h0F20 + index, 8'h38), 0, rng.line_data());
    settle(2000, "after evicting a line with a lost word");
    if (!written_back(line_p))
      error("the line with a lost word was not evicted");
    foreach (writeback_log[index])
      if (writeback_log[index].line == line_p && !writeback_log[index].err)
        error("writeback of a line with a lost word has err clear");
    registers.count(REG_DATA_LOST);
    counter_expect(REG_DATA_LOST, "after the victim read of a lost word");
    finish_run();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic toggle_downstream();
    while (toggle_run) begin
      down_mode = DOWN_WITHHOLD;
      wait_cycles(rng.range(150, 500));
      down_mode = DOWN_AT_ONCE;
      wait_cycles(rng.range(30, 150));
    end
    down_mode = DOWN_AT_ONCE;
  endtask

  task automatic run_backpressure();
    line_t  hits[$];
    line_t  pool[$];
    line_t  merged[$];
    logic [15:0] ids[$];
    longint stall_start;
    int     late_credits;

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 40;
    for (int index = 0; index < 64; index++) begin
      hits.push_back(make_line(30'h1000, 8'(index * 3)));
      write_line(hits[index], 0, rng.line_data());
    end
    settle(2000, "after the preload");

    // Withheld credits stop issue and lose nothing
    for (int round = 0; round < 3; round++) begin
      ids.delete();
      completion_order.delete();
      down_mode = DOWN_WITHHOLD;
      stall_start = cycle;
      for (int index = 0; index < 160; index++)
        ids.push_back(read_line(hits[(index + round) % 64], round == 1, EXPECT_HIT));
      wait_cycles(400);
      late_credits = 0;
      foreach (request_credit_log[index])
        late_credits += request_credit_log[index] > stall_start + 200;
      if (late_credits != 0)
        error($sformatf("%0d request credits returned late in a 400-cycle stall", late_credits));
      down_mode = DOWN_AT_ONCE;
      settle(3000, "after a stall");
      if (completion_order != ids)
        error("read data left in another order than the read hits arrived");
    end

    // Twelve fills queued at once. Four read misses and eight partial-write
    // misses wait for memory, then writebacks fill the egress while its
    // credits are withheld, so that no fill has room to issue.
    for (int index = 0; index < 24; index++)
      write_line(make_line(30'h1020 + index / 2, 8'(8'hC0 + 4 * (index % 2))), 0, rng.line_data());
    settle(1000, "after dirtying two sets");
    memory_hold = 1;
    clear_logs();
    for (int index = 0; index < 4; index++)
      void'(read_line(make_line(30'h1030, 8'(8'hC8 + index)), 0, EXPECT_MISS));
    for (int index = 0; index < 8; index++) begin
      merged.push_back(make_line(30'h1031, 8'(8'hD0 + index)));
      partial_line(merged[index], index % 3 == 0, rng.line_data(), rng.part_enables());
    end
    void'(read_line(merged[0], 0));
    void'(read_line(merged[5], 1));
    wait_cycles(100);
    if (miss_log.size() != 4 || ownership_log.size() != 8)
      error($sformatf("%0d miss and %0d ownership requests, expected 4 and 8", miss_log.size(), ownership_log.size()));
    down_mode = DOWN_WITHHOLD;
    for (int index = 0; index < 20; index++)
      write_line(make_line(30'h1040 + index / 2, 8'(8'hC0 + 4 * (index % 2))), 0, rng.line_data());
    wait_cycles(150);
    if (writeback_log.size() == 0 || cycle - last_message < 60)
      error("the egress did not stop with its credits withheld");
    release_all();
    memory_hold = 0;
    wait_cycles(60);
    if (fills_ready.size() != 0 || fill_credits != 0)
      error($sformatf("%0d fills not presented and %0d fill credits back while the egress was full",
                      fills_ready.size(), fill_credits));
    down_mode = DOWN_AT_ONCE;
    settle(3000, "after the queued fills");
    foreach (merged[index])
      void'(read_line(merged[index], index % 2, EXPECT_HIT));
    settle(1000, "after reading the merged lines");

    // Mixed traffic with long stalls
    for (int index = 0; index < 1024; index++)
      pool.push_back(make_line(30'h1010 + index / 64, 8'(index % 64)));
    toggle_run = 1;
    fork
      toggle_downstream();
    join_none
    traffic(2000, pool, 45, 25, 25, 6, 48);
    toggle_run = 0;
    settle(6000, "after the stalled traffic");

    // Memory that takes no message until it has delivered its fills
    down_mode = DOWN_FILLS_FIRST;
    memory_delay_min = 30;
    memory_delay_max = 80;
    pool.delete();
    for (int index = 0; index < 4096; index++)
      pool.push_back(make_line(30'h1100 + index / 128, 8'(index % 128)));
    traffic(1500, pool, 60, 20, 20, 6, 48);
    settle(6000, "after the fill-first memory");
    down_mode = DOWN_AT_ONCE;
    finish_run();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================
  task automatic run_random();
    line_t pool[$];
    int    sets[6];

    start_up();
    noise = 1;
    memory_delay_min = 1;
    memory_delay_max = 60;
    down_mode = DOWN_RANDOM;
    down_chance = 70;
    sets = '{8'h04, 8'h08, 8'h05, 8'h07, 8'h06, 8'h0C};
    foreach (sets[pick])
      for (int index = 0; index < (pick < 4 ? 22 : 4); index++)
        pool.push_back(make_line(30'h1200 + index, sets[pick]));
    traffic(4500, pool, 40, 20, 45, 4, 32);
    down_chance = 100;
    settle(6000, "after the random traffic");
    foreach (pool[index])
      void'(read_line(pool[index], 0));
    settle(3000, "after reading every line");
    $display("random: %0d messages, %0d writebacks, %0d misses, %0d ownership requests", messages_seen,
             writeback_log.size(), miss_log.size(), ownership_log.size());
    finish_run();
  endtask

  // ==========================================================================
  // Run: links
  // ==========================================================================
  task automatic run_links();
    line_t  line_x;
    line_t  hits[$];
    int     opcodes[4];
    longint last_seen;
    logic [15:0] ids[$];
    logic [5:0]  tag;
    int     rate;
    longint span;

    start_up();
    memory_delay_min = 10;
    memory_delay_max = 30;
    for (int index = 0; index < 64; index++) begin
      hits.push_back(make_line(30'h1300, 8'(index * 4 + 2)));
      write_line(hits[index], 0, rng.line_data());
    end
    settle(2000, "after the preload");

    // Other opcodes are dropped and their request credits come back
    opcodes = '{0, 5, 8, 15};
    last_seen = messages_seen;
    foreach (opcodes[index])
      other_message(opcodes[index], hits[index], rng.line_data());
    wait_sent();
    wait_cycles(30);
    if (request_credits != REQUEST_SLOTS)
      error($sformatf("%0d request credits held after messages with other opcodes", request_credits));
    if (messages_seen != last_seen)
      error("a message with another opcode produced a message");
    foreach (opcodes[index])
      void'(read_line(hits[index], 0, EXPECT_HIT));
    settle(1000, "after messages with other opcodes");

    // Three reads wait behind a partial write whose fill is held
    line_x = make_line(30'h1310, 8'h41);
    memory_hold = 1;
    clear_logs();
    partial_line(line_x, 0, rng.line_data(), rng.part_enables());
    for (int index = 0; index < 3; index++)
      ids.push_back(read_line(line_x, 0));
    wait_ownership(line_x);
    tag = ownership_log[0].tag;
    blocked_requests = 3;
    wait_cycles(40);
    if (request_credits != REQUEST_SLOTS - 3)
      error($sformatf("%0d request credits held with 3 reads waiting", request_credits));

    // Messages are dropped while the upstream link is down
    in_link_drive = 0;
    wait_cycles(4);
    void'(probe_read(hits[0]));
    probe_write(hits[1], rng.line_data());
    probe_fill(line_x, tag, rng.line_data());
    wait_cycles(20);
    in_link_drive = 1;
    wait_until_up(100, "after the upstream link");
    check_ramp(REQUEST_SLOTS - 3, FILL_SLOTS, "after the upstream link");
    blocked_requests = 0;
    void'(release_line(line_x));
    memory_hold = 0;
    foreach (ids[index])
      wait_read(ids[index]);
    settle(2000, "after the upstream link");
    void'(read_line(hits[1], 0, EXPECT_HIT));
    void'(read_line(line_x, 0, EXPECT_HIT));
    settle(1000, "after the upstream link");

    // The upstream drops its link while fills are on their way
    clear_logs();
    for (int index = 0; index < 4; index++)
      void'(read_line(make_line(30'h1320 + index, 8'h50 + index), 0, EXPECT_MISS));
    memory_hold = 1;
    wait_cycles(60);
    in_link_drive = 0;
    release_all();
    memory_hold = 0;
    wait_cycles(30);
    in_link_drive = 1;
    wait_until_up(100, "with fills waiting");
    settle(2000, "after fills across the link");

    // The downstream drops its link with messages to send
    for (int round = 0; round < 3; round++) begin
      ids.delete();
      completion_order.delete();
      foreach (hits[index])
        ids.push_back(read_line(hits[index], 0, EXPECT_HIT));
      if (round == 2)
        for (int index = 0; index < 4; index++)
          void'(read_line(make_line(30'h1330 + index + 4 * round, 8'h60 + index), 0, EXPECT_MISS));
      wait_cycles(12 + 7 * round);
      out_crd_link_drive = 0;
      if (round == 1)
        in_link_drive = 0;
      wait_cycles(30);
      out_crd_link_drive = 1;
      in_link_drive = 1;
      settle(3000, "after the downstream link");
      if (round < 2 && completion_order != ids)
        error("read data left in another order after the downstream link");
    end

    // A downstream stop with more slots than the slice counts. The slice
    // keeps 31 credits and drops the rest, so a stall lets out exactly 31
    // messages. Taking the loop down clears the surplus on both sides.
    down_slots = 40;
    wait_cycles(60);
    down_mode = DOWN_WITHHOLD;
    if (down_granted != down_slots)
      error($sformatf("%0d credits granted to the slice, expected %0d", down_granted, down_slots));
    ids.delete();
    completion_order.delete();
    last_seen = messages_seen;
    for (int index = 0; index < 48; index++)
      ids.push_back(read_line(hits[index], 0, EXPECT_HIT));
    wait_cycles(200);
    if (messages_seen - last_seen != EGRESS_CREDITS)
      error($sformatf("%0d messages left on %0d credits, expected %0d", messages_seen - last_seen, down_slots,
                      EGRESS_CREDITS));
    out_crd_link_drive = 0;
    wait_cycles(6);
    down_slots = DOWN_SLOTS;
    down_mode = DOWN_AT_ONCE;
    out_crd_link_drive = 1;
    settle(3000, "after the stop with more slots");
    if (completion_order != ids)
      error("read data left in another order after the stop with more slots");

    // Full rate again once both loops are back
    read_stream(hits, 0, EXPECT_HIT, rate, span);
    if (rate < TARGET_READ_HIT_LINES_PER_KCLK)
      error($sformatf("read hits at %0d lines per kclk after the links came back", rate));
    settle(1000, "at the end");
    finish_run();
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_hdr = '0;
    in_data = '0;
    in_be = '0;
    in_link = 1'b0;
    out_crd = 1'b0;
    out_crd_link = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    checks_on = 0;
    ring_checks_on = 0;
    finished = 0;
    rst_n_drive = 0;
    ring_rst_n_drive = 0;
    in_link_drive = 0;
    out_crd_link_drive = 0;
    core_reset_active = 1;
    core_reset_at = 0;
    core_release_at = 0;
    ring_reset_active = 1;
    ring_reset_at = 0;
    request_credits = 0;
    fill_credits = 0;
    blocked_requests = 0;
    in_loop = 0;
    in_loop_before = 0;
    in_up_since = 0;
    noise = 0;
    accept_logging = 0;
    inject_words = 0;
    inject_armed = 0;
    next_id = 0;
    memory_hold = 0;
    memory_delay_min = 8;
    memory_delay_max = 40;
    for (int entry = 0; entry < 4; entry++)
      miss_tag_busy[entry] = 0;
    for (int entry = 0; entry < 16; entry++)
      ownership_tag_busy[entry] = 0;
    down_slots = DOWN_SLOTS;
    down_mode = DOWN_AT_ONCE;
    down_chance = 100;
    down_granted = 0;
    out_loop = 0;
    messages_seen = 0;
    last_message = 0;
    foreach (failing[rule])
      failing[rule] = 0;
    ring_header_seen = 0;
    ring_header_hold = 0;
    ring_header_cycle = 0;
    ring_header_sent = 0;
    ring_busy = 0;
    io_ways_now = 4;
    unread_evictions = 0;
    traffic_stop = 0;
    ring_poll_run = 0;
    ring_poll_count = 0;
    toggle_run = 0;
    cycle_limit = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 8;

    period_ns = 0.889;
    ring_period_ns = 5.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(64'(seed) ^ 64'h5354_5241_4E44);
    lines = new();
    registers = new();
    settings_ready = 1;
    $display("strand_slice_tb: run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":     begin cycle_limit = 80000;  run_workload();     end
      "merge":        begin cycle_limit = 30000;  run_merge();        end
      "misses":       begin cycle_limit = 40000;  run_misses();       end
      "ioways":       begin cycle_limit = 70000;  run_ioways();       end
      "walk":         begin cycle_limit = 30000;  run_walk();         end
      "ring":         begin cycle_limit = 30000;  run_ring();         end
      "core_reset":   begin cycle_limit = 40000;  run_core_reset();   end
      "ring_reset":   begin cycle_limit = 40000;  run_ring_reset();   end
      "ecc":          begin cycle_limit = 60000;  run_ecc();          end
      "backpressure": begin cycle_limit = 80000;  run_backpressure(); end
      "random":       begin cycle_limit = 60000;  run_random();       end
      "links":        begin cycle_limit = 30000;  run_links();        end
      default: begin
        $display("BENCH FAIL unknown run %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
