// ============================================================================
// strand_ingress.sv : west request and fill buffers with credits
// ============================================================================
module strand_ingress
  import strand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ready,
  input  logic         in_valid,
  input  logic [95:0]  in_hdr,
  input  logic [511:0] in_data,
  input  logic [63:0]  in_be,
  input  logic         in_link,
  output logic         in_crd_req,
  output logic         in_crd_fill,
  output logic         in_crd_link,
  output logic         request_valid,
  output logic [2:0]   request_index,
  input  logic         request_pop,
  output logic [3:0]   request_opcode  [8],
  output logic         request_io      [8],
  output logic [37:0]  request_line    [8],
  output logic [15:0]  request_id      [8],
  output logic [63:0]  request_be      [8],
  input  logic [7:0]   request_release,
  output logic         fill_valid,
  output logic [3:0]   fill_index,
  output logic [37:0]  fill_line,
  output logic [15:0]  fill_id,
  output logic [5:0]   fill_tag,
  input  logic         fill_pop,
  input  logic [11:0]  fill_release,
  input  logic         data_from_fill,
  input  logic [3:0]   data_index,
  output logic [511:0] data_out,
  output logic [63:0]  data_be,
  input  logic         scan_en
);

  // Lowest set bit, and its position, of a vector of up to 16 slots
  function automatic logic [15:0] lowest(input logic [15:0] slots);
    return slots & (~slots + 1'b1);
  endfunction

  function automatic logic [3:0] position(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // ==========================================================================
  // Arrival decode
  // ==========================================================================

  logic [3:0]  opcode;
  logic        loop_up;
  logic        arrive;
  logic        is_read;
  logic        is_full;
  logic        is_partial;
  logic        is_fill;
  logic        be_all;
  logic        be_none;
  logic        request_class;
  logic        request_keep;
  logic        request_drop;
  logic        fill_keep;
  logic [1:0]  stored_opcode;
  logic [63:0] stored_be;

  assign opcode  = in_hdr[IN_OPCODE_LSB +: 4];
  assign loop_up = in_link && in_crd_link;
  assign arrive  = in_valid && loop_up;

  assign is_read    = (opcode == OP_READ);
  assign is_full    = (opcode == OP_WRITE_FULL);
  assign is_partial = (opcode == OP_WRITE_PART);
  assign is_fill    = (opcode == OP_FILL);
  assign be_all     = &in_be;
  assign be_none    = !(|in_be);

  // An unknown opcode is charged to the request class, and a partial write
  // with no byte enabled completes without effect. Both are dropped on
  // arrival and their credit is owed again.
  assign request_class = arrive && !is_fill;
  assign request_keep  = request_class && (is_read || is_full || (is_partial && !be_none));
  assign request_drop  = request_class && !request_keep;
  assign fill_keep     = arrive && is_fill;

  // A partial write with every byte enabled is stored as a full-line write
  assign stored_opcode = (is_full || (is_partial && be_all)) ? 2'(OP_WRITE_FULL) : opcode[1:0];
  assign stored_be     = is_partial ? in_be : '1;

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  // The entry for the next arrival is chosen a cycle ahead, both for the
  // case that this cycle's arrival takes the current one and for the case
  // that it does not, so the port strobes only select.
  logic [REQ_ENTRIES-1:0] request_busy;
  logic [REQ_ENTRIES-1:0] request_kept;
  logic [REQ_ENTRIES-1:0] request_taken;
  logic [REQ_ENTRIES-1:0] request_alloc;
  logic [REQ_ENTRIES-1:0] request_alloc_stay;
  logic [REQ_ENTRIES-1:0] request_alloc_move;
  logic [2:0]             request_alloc_index;
  logic [REQ_ENTRIES-1:0] request_write;
  logic                   request_store;
  logic [511:0]           request_data [REQ_ENTRIES];

  // A message that arrives with every entry busy broke the credit rule and
  // is lost.
  assign request_write = request_keep ? request_alloc : '0;
  assign request_store = request_keep && (request_alloc != '0);
  assign request_kept  = request_busy & ~request_release;

  assign request_taken      = request_kept | request_alloc;
  assign request_alloc_stay = REQ_ENTRIES'(lowest(16'(~request_kept)));
  assign request_alloc_move = REQ_ENTRIES'(lowest(16'(~request_taken)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_busy        <= '0;
      request_alloc       <= REQ_ENTRIES'(1);
      request_alloc_index <= '0;
    end else begin
      request_busy <= request_kept | request_write;
      if (request_keep) begin
        request_alloc       <= request_alloc_move;
        request_alloc_index <= 3'(position(16'(request_alloc_move)));
      end else begin
        request_alloc       <= request_alloc_stay;
        request_alloc_index <= 3'(position(16'(request_alloc_stay)));
      end
    end
  end

  for (genvar entry = 0; entry < REQ_ENTRIES; entry++) begin : g_request
    logic         entry_clk;
    logic [1:0]   opcode_bits;
    logic         io;
    logic [37:0]  line;
    logic [15:0]  id;
    logic [63:0]  be;
    logic [511:0] data;

    strand_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      opcode_bits <= stored_opcode;
      io          <= in_hdr[IN_IO_BIT];
      line        <= in_hdr[IN_ADDR_LSB + 6 +: LINE_BITS];
      id          <= in_hdr[IN_ID_LSB +: ID_BITS];
      be          <= stored_be;
      data        <= in_data;
    end

    assign request_opcode[entry] = {2'b00, opcode_bits};
    assign request_io[entry]     = io;
    assign request_line[entry]   = line;
    assign request_id[entry]     = id;
    assign request_be[entry]     = be;
    assign request_data[entry]   = data;
  end

  // Arrival order
  strand_ingress_order #(
    .ENTRIES    (REQ_ENTRIES),
    .INDEX_BITS (3)
  ) u_request_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (request_store),
    .push_index (request_alloc_index),
    .pop        (request_pop),
    .head_valid (request_valid),
    .head_index (request_index)
  );

  // ==========================================================================
  // Fill buffer
  // ==========================================================================

  logic [FILL_ENTRIES-1:0] fill_busy;
  logic [FILL_ENTRIES-1:0] fill_kept;
  logic [FILL_ENTRIES-1:0] fill_taken;
  logic [FILL_ENTRIES-1:0] fill_alloc;
  logic [FILL_ENTRIES-1:0] fill_alloc_stay;
  logic [FILL_ENTRIES-1:0] fill_alloc_move;
  logic [3:0]              fill_alloc_index;
  logic [FILL_ENTRIES-1:0] fill_write;
  logic                    fill_store;
  logic [37:0]             fill_entry_line [FILL_ENTRIES];
  logic [15:0]             fill_entry_id   [FILL_ENTRIES];
  logic [5:0]              fill_entry_tag  [FILL_ENTRIES];
  logic [511:0]            fill_data       [FILL_ENTRIES];

  assign fill_write = fill_keep ? fill_alloc : '0;
  assign fill_store = fill_keep && (fill_alloc != '0);
  assign fill_kept  = fill_busy & ~fill_release;

  assign fill_taken      = fill_kept | fill_alloc;
  assign fill_alloc_stay = FILL_ENTRIES'(lowest(16'(~fill_kept)));
  assign fill_alloc_move = FILL_ENTRIES'(lowest(16'(~fill_taken)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy        <= '0;
      fill_alloc       <= FILL_ENTRIES'(1);
      fill_alloc_index <= '0;
    end else begin
      fill_busy <= fill_kept | fill_write;
      if (fill_keep) begin
        fill_alloc       <= fill_alloc_move;
        fill_alloc_index <= position(16'(fill_alloc_move));
      end else begin
        fill_alloc       <= fill_alloc_stay;
        fill_alloc_index <= position(16'(fill_alloc_stay));
      end
    end
  end

  for (genvar entry = 0; entry < FILL_ENTRIES; entry++) begin : g_fill
    logic         entry_clk;
    logic [37:0]  line;
    logic [15:0]  id;
    logic [5:0]   tag;
    logic [511:0] data;

    strand_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line <= in_hdr[IN_ADDR_LSB + 6 +: LINE_BITS];
      id   <= in_hdr[IN_ID_LSB +: ID_BITS];
      tag  <= in_hdr[IN_TAG_LSB +: MISS_TAG_BITS];
      data <= in_data;
    end

    assign fill_entry_line[entry] = line;
    assign fill_entry_id[entry]   = id;
    assign fill_entry_tag[entry]  = tag;
    assign fill_data[entry]       = data;
  end

  // Arrival order
  strand_ingress_order #(
    .ENTRIES    (FILL_ENTRIES),
    .INDEX_BITS (4)
  ) u_fill_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (fill_store),
    .push_index (fill_alloc_index),
    .pop        (fill_pop),
    .head_valid (fill_valid),
    .head_index (fill_index)
  );

  always_comb begin
    fill_line = '0;
    fill_id   = '0;
    fill_tag  = '0;
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      if (fill_index == 4'(i)) begin
        fill_line = fill_line | fill_entry_line[i];
        fill_id   = fill_id | fill_entry_id[i];
        fill_tag  = fill_tag | fill_entry_tag[i];
      end
    end
  end

  // ==========================================================================
  // Write bus data
  // ==========================================================================

  always_comb begin
    data_out = '0;
    data_be  = '1;
    if (data_from_fill) begin
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        if (data_index == 4'(i)) begin
          data_out = data_out | fill_data[i];
        end
      end
    end else begin
      data_out = request_data[data_index[2:0]];
      data_be  = request_be[data_index[2:0]];
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Each owed count is the free slots of its class not yet granted. While
  // the loop is down it follows the free slots, so every one is granted
  // again when the loop comes up. The sums from flops are formed first and
  // the late port strobes only pick one of them.
  logic [3:0] request_owed;
  logic [3:0] request_owed_next;
  logic [3:0] request_released;
  logic [3:0] request_idle;
  logic [3:0] request_base;
  logic [3:0] request_base_up;
  logic [3:0] request_base_down;
  logic       request_credit;
  logic [3:0] fill_owed;
  logic [3:0] fill_owed_next;
  logic [3:0] fill_released;
  logic [3:0] fill_idle;
  logic [3:0] fill_base;
  logic [3:0] fill_base_down;
  logic       fill_credit;

  always_comb begin
    request_released = '0;
    request_idle     = '0;
    for (int i = 0; i < REQ_ENTRIES; i++) begin
      request_released = request_released + 4'(request_busy[i] && request_release[i]);
      request_idle     = request_idle + 4'(!request_kept[i]);
    end
  end

  always_comb begin
    fill_released = '0;
    fill_idle     = '0;
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      fill_released = fill_released + 4'(fill_busy[i] && fill_release[i]);
      fill_idle     = fill_idle + 4'(!fill_kept[i]);
    end
  end

  assign request_base      = request_owed + request_released;
  assign request_base_up   = request_base + 1'b1;
  assign request_base_down = request_base - 1'b1;
  assign fill_base         = fill_owed + fill_released;
  assign fill_base_down    = fill_base - 1'b1;

  always_comb begin
    if (!loop_up) begin
      request_owed_next = request_idle;
    end else if (request_drop && !in_crd_req) begin
      request_owed_next = request_base_up;
    end else if (!request_drop && in_crd_req) begin
      request_owed_next = request_base_down;
    end else begin
      request_owed_next = request_base;
    end
  end

  always_comb begin
    if (!loop_up) begin
      fill_owed_next = fill_idle;
    end else if (in_crd_fill) begin
      fill_owed_next = fill_base_down;
    end else begin
      fill_owed_next = fill_base;
    end
  end

  logic link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up        <= 1'b0;
      request_owed   <= 4'(REQ_ENTRIES);
      fill_owed      <= 4'(FILL_ENTRIES);
      request_credit <= 1'b0;
      fill_credit    <= 1'b0;
    end else begin
      link_up        <= ready;
      request_owed   <= request_owed_next;
      fill_owed      <= fill_owed_next;
      request_credit <= ready && (request_owed_next != '0);
      fill_credit    <= ready && (fill_owed_next != '0);
    end
  end

  // The link and credits fall with the reset itself, because the flops
  // that drive them clear only at the next edge. A credit goes out only in
  // a cycle in which the loop is up, which needs the sender's link of this
  // cycle.
  assign in_crd_link = link_up && rst_n;
  assign in_crd_req  = request_credit && in_link && rst_n;
  assign in_crd_fill = fill_credit && in_link && rst_n;

endmodule
