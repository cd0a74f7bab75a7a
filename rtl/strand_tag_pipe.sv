// ============================================================================
// strand_tag_pipe.sv : tag pipeline from issue to dispatch
// ============================================================================
module strand_tag_pipe
  import strand_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic                        ready,

  // Request buffer
  input  logic                        request_valid,
  input  logic [2:0]                  request_index,
  output logic                        request_pop,
  input  logic [3:0]                  request_opcode [REQ_ENTRIES],
  input  logic                        request_io     [REQ_ENTRIES],
  input  logic [LINE_BITS-1:0]        request_line   [REQ_ENTRIES],
  input  logic [ID_BITS-1:0]          request_id     [REQ_ENTRIES],
  output logic [REQ_ENTRIES-1:0]      request_release,

  // Fill buffer
  input  logic                        fill_valid,
  input  logic [3:0]                  fill_index,
  input  logic [LINE_BITS-1:0]        fill_line,
  input  logic [ID_BITS-1:0]          fill_id,
  input  logic [MISS_TAG_BITS-1:0]    fill_tag,
  output logic                        fill_pop,
  output logic [FILL_ENTRIES-1:0]     fill_release,

  // Buffer data read port
  output logic                        data_from_fill,
  output logic [3:0]                  data_index,
  input  logic [DATA_BITS-1:0]        data_out,
  input  logic [BE_BITS-1:0]          data_be,

  // Egress
  input  logic [3:0]                  room,
  output logic [1:0]                  reserve_count,
  output logic [1:0]                  unreserve_count,
  output logic                        return_push,
  output logic [OUT_HDR_BITS-1:0]     return_hdr,
  output logic [ID_BITS-1:0]          return_id,
  output logic                        bank_returns,
  output logic                        bank_err,
  output logic [DATA_BITS-1:0]        bank_data,

  // Bank commands and write bus
  output logic [BANKS-1:0]            cmd_valid,
  output logic [2:0]                  cmd_op,
  output logic [1:0]                  cmd_sub,
  output logic [7:0]                  cmd_row,
  output logic [1:0]                  cmd_entry,
  output logic                        cmd_clear,
  output logic                        cmd_forward,
  output logic [7:0]                  cmd_flip_bits,
  output logic [7:0]                  cmd_flip_words,
  output logic [DATA_BITS-1:0]        wr_data,
  output logic [BE_BITS-1:0]          wr_be,

  // Bank read buses
  input  logic [BANKS-1:0]            rd_valid,
  input  logic [DATA_BITS-1:0]        rd_data [BANKS],
  input  logic [BANKS-1:0]            rd_check,
  input  logic [BANKS-1:0]            rd_fixed,
  input  logic [BANKS-1:0]            rd_err,
  input  logic [BANKS-1:0]            rd_poison,

  // I/O way controller
  input  logic [3:0]                  io_ways,
  output logic                        unread_eviction,
  output logic                        core_miss,

  // Registers
  output logic                        tag_fixed,
  output logic                        tag_lost,
  output logic                        data_fixed,
  output logic                        data_lost,
  output logic                        poisoned,
  output logic                        walk_started,
  input  logic                        inject_armed,
  input  logic                        inject_data,
  input  logic [7:0]                  inject_bits,
  input  logic [7:0]                  inject_words,
  output logic                        inject_taken
);

  // ==========================================================================
  // Types
  // ==========================================================================

  localparam int STATE_LSB   = TAG_BITS;
  localparam int IO_BIT      = TAG_BITS + 2;
  localparam int TOUCHED_BIT = TAG_BITS + 3;
  localparam int AGE_FIELD   = WAYS * AGE_BITS;
  localparam int CODE_BITS   = ENTRY_DATA_BITS + ENTRY_CHECK_BITS;

  typedef enum logic [2:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_PARTIAL,
    KIND_JOIN,
    KIND_FILL,
    KIND_OWN,
    KIND_TOKEN
  } kind_t;

  // An operation, or a slot token that carries a second bank command
  typedef struct packed {
    kind_t                      kind;
    logic [LINE_BITS-1:0]       line;
    logic                       io;
    logic [ID_BITS-1:0]         id;
    logic                       from_fill;
    logic [3:0]                 index;
    logic [1:0]                 entry;
    logic [2:0]                 command;
    logic [3:0]                 way;
    logic                       forward;
    logic                       carries_data;
    logic                       merge_free;
    logic                       push;
  } op_t;

  // Compare results of one lookup
  typedef struct packed {
    logic [WAYS-1:0][ENTRY_DATA_BITS-1:0]  data;
    logic [WAYS-1:0][ENTRY_CHECK_BITS-1:0] check;
    logic [WAYS-1:0]                       single_error;
    logic [WAYS-1:0]                       double_error;
  } row_t;

  typedef struct packed {
    row_t                                 row;
    logic [WAYS-1:0]                      hit;
    logic [AGE_FIELD-1:0]                 ages;
    logic [FILL_COUNT_BITS-1:0]           count;
  } lookup_t;

  // ==========================================================================
  // Registers shared across stages
  // ==========================================================================

  // Compare stage
  logic                       c_valid;
  op_t                        c_op;
  logic                       c_count_clear;
  logic                       c_match_d;
  logic                       c_match_p;
  logic                       skid_valid;
  lookup_t                    skid;

  // Decide stage
  logic                       d_valid;
  op_t                        d_op;
  logic [WAYS-1:0][ENTRY_DATA_BITS-1:0]  d_data;
  logic [WAYS-1:0][ENTRY_CHECK_BITS-1:0] d_check;
  logic [WAYS-1:0]            d_single;
  logic [WAYS-1:0]            d_double;
  logic [WAYS-1:0]            d_hit;
  logic [AGE_FIELD-1:0]       d_ages;
  logic [FILL_COUNT_BITS-1:0] d_count;
  logic [WAYS-1:0]            d_merge_held;
  logic [1:0]                 d_merge_entry;
  logic                       d_patch_row;
  logic                       d_patch_ages;
  logic                       d_rechecked;
  logic                       d_error_rewrite;
  logic                       d_patch_touch;
  logic [3:0]                 d_patch_way;

  // Dispatch stage tag and age writes
  logic                       p_tag_write;
  logic [SET_BITS-1:0]        p_set;
  logic [WAYS-1:0][CODE_BITS-1:0] p_code;
  logic                       p_touch;
  logic [3:0]                 p_way;
  logic                       p_age_write;
  logic                       p_count_write;
  logic [AGE_FIELD-1:0]       p_ages;
  logic [FILL_COUNT_BITS-1:0] p_count;

  // Dispatch stage bank command
  logic                       p_cmd_valid;
  logic [1:0]                 p_cmd_bank;
  logic [2:0]                 p_cmd_op;
  logic [1:0]                 p_cmd_sub;
  logic [7:0]                 p_cmd_row;
  logic [1:0]                 p_cmd_entry;
  logic                       p_cmd_clear;
  logic                       p_cmd_forward;
  logic [7:0]                 p_flip_bits;
  logic [7:0]                 p_flip_words;
  logic [DATA_BITS-1:0]       p_wr_data;
  logic [BE_BITS-1:0]         p_wr_be;

  // Dispatch stage token, releases and message
  logic                       p_token_valid;
  op_t                        p_token;
  logic                       p_release;
  logic                       p_release_fill;
  logic [3:0]                 p_release_index;
  logic                       p_merge_free;
  logic [1:0]                 p_merge_bank;
  logic [1:0]                 p_merge_entry;
  logic                       p_push;
  logic [OUT_HDR_BITS-1:0]    p_hdr;
  logic [ID_BITS-1:0]         p_id;

  // Access stage age write
  logic                       a_age_write;
  logic [SET_BITS-1:0]        a_set;
  logic [AGE_FIELD-1:0]       a_ages;
  logic [FILL_COUNT_BITS-1:0] a_count;

  // Token waiting out a hold
  logic                       token_wait_valid;
  op_t                        token_wait;

  // Decide outcome, also seen by issue and compare
  logic                       hold;
  logic                       d_lookup;
  logic                       hit;
  logic                       rewrite;
  logic                       age_write;

  logic [ROW_BITS-1:0]        p_codeword;

  // Row as written
  always_comb begin
    p_codeword = '0;
    for (int w = 0; w < WAYS; w++) begin
      p_codeword[ENTRY_BITS*w +: CODE_BITS] = p_code[w];
    end
  end

  // ==========================================================================
  // Init walk
  // ==========================================================================

  logic [SET_BITS:0] init_count;
  logic              init_active;
  logic              init_ages;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_active = init_count != (SET_BITS + 1)'(SETS);
  assign init_ages   = init_count < (SET_BITS + 1)'(SETS / 2);
  assign ready       = !init_active;

  // ==========================================================================
  // Fill counter walk
  // ==========================================================================

  logic       walk_start;
  logic [1:0] walk_pending;
  logic [6:0] walk_row   [2];
  logic [1:0] walk_write;
  logic [1:0] walk_blocked;

  // A row is skipped while an operation of its set is between issue and
  // dispatch, so that no operation writes back a counter read before the clear.
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [SET_BITS-1:0] walk_set;
      walk_set        = {walk_row[m], 1'(m)};
      walk_blocked[m] = (c_valid && c_op.kind != KIND_TOKEN && c_op.line[SET_BITS-1:0] == walk_set)
                     || (d_valid && d_op.kind != KIND_TOKEN && d_op.line[SET_BITS-1:0] == walk_set);
      walk_write[m]   = walk_pending[m] && !walk_blocked[m] && !(p_age_write && p_set[0] == 1'(m));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pending <= '0;
      walk_row[0]  <= '0;
      walk_row[1]  <= '0;
    end else if (walk_start) begin
      walk_pending <= 2'b11;
      walk_row[0]  <= '0;
      walk_row[1]  <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (walk_write[m]) begin
          walk_row[m] <= walk_row[m] + 1'b1;
          if (walk_row[m] == '1) begin
            walk_pending[m] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_started <= 1'b0;
    end else begin
      walk_started <= walk_start;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Replay head and arrival head
  logic                 replay_valid;
  logic [2:0]           replay_index;
  logic [REQ_ENTRIES-1:0] replay_member;
  logic [2:0]           candidate_index  [2];
  logic [3:0]           candidate_opcode [2];
  logic [LINE_BITS-1:0] candidate_line   [2];
  logic                 candidate_ready  [2];
  logic                 candidate_join   [2];
  logic [1:0]           candidate_need   [2];

  logic                 merge_match   [2];
  logic                 merge_waiting [2];
  logic [1:0]           merge_entry   [2];
  logic                 merge_room    [2];
  logic [1:0]           merge_free    [2];
  logic                 owner_io;

  logic [2:0]           miss_free_count;
  logic [1:0]           miss_free_entry;
  logic [MISS_ENTRIES-1:0] miss_marked;
  logic [MISS_ENTRIES-1:0] miss_io;

  logic                 busy_valid [2];
  logic [SET_BITS-1:0]  busy_set   [2];
  logic                 miss_room;

  assign candidate_index[0] = replay_index;
  assign candidate_index[1] = request_index;

  assign candidate_opcode[1] = request_opcode[request_index];
  assign candidate_line[1]   = request_line[request_index];

  // Writes and fills ahead. A join never needs a second bank cycle.
  always_comb begin
    busy_valid[0] = c_valid && c_op.kind != KIND_READ && c_op.kind != KIND_TOKEN && c_op.kind != KIND_JOIN;
    busy_set[0]   = c_op.line[SET_BITS-1:0];
    busy_valid[1] = d_valid && d_op.kind != KIND_READ && d_op.kind != KIND_TOKEN && d_op.kind != KIND_JOIN;
    busy_set[1]   = d_op.line[SET_BITS-1:0];
  end

  // Reads that may still take a miss entry. A read in decide that has hit
  // takes none, unless its match waits for a correction.
  logic d_read_pending;

  assign d_read_pending = d_lookup && d_op.kind == KIND_READ && (!hit || (!d_rechecked && |d_single));
  assign miss_room      = miss_free_count > 3'(c_valid && c_op.kind == KIND_READ) + 3'(d_read_pending);

  for (genvar q = 0; q < 2; q++) begin : g_candidate
    strand_tag_hazard u_hazard (
      .opcode        (candidate_opcode[q]),
      .set           (candidate_line[q][SET_BITS-1:0]),
      .merge_match   (merge_match[q]),
      .merge_waiting (merge_waiting[q]),
      .merge_room    (merge_room[q]),
      .miss_room     (miss_room),
      .busy_valid    (busy_valid),
      .busy_set      (busy_set),
      .room          (room),
      .ready         (candidate_ready[q]),
      .joining       (candidate_join[q]),
      .need          (candidate_need[q])
    );
  end

  // A new request joins the replay queue behind an entry of its line
  logic arrival_behind;

  always_comb begin
    arrival_behind = 1'b0;
    for (int i = 0; i < REQ_ENTRIES; i++) begin
      if (replay_member[i] && request_line[i] == candidate_line[1]) begin
        arrival_behind = 1'b1;
      end
    end
  end

  // Fill checks
  logic                fill_own;
  logic [1:0]          fill_need;
  logic                fill_busy;
  logic                fill_ready;

  assign fill_own   = fill_tag[TAG_OWN_BIT];
  assign fill_need  = fill_own ? 2'd1 : 2'd2;
  assign fill_busy  = (busy_valid[0] && busy_set[0] == fill_line[SET_BITS-1:0])
                   || (busy_valid[1] && busy_set[1] == fill_line[SET_BITS-1:0]);
  assign fill_ready = fill_valid && !fill_busy && room >= 4'(fill_need);

  // Slot priority: tag write or token, fill, replay head, new request
  logic replay_ready;
  logic arrival_ready;
  logic slot_free;
  logic issue_fill;
  logic issue_replay;
  logic issue_arrival;
  logic issue_request;
  logic issue_any;
  logic move_arrival;
  logic token_enter;

  assign replay_ready  = replay_valid && candidate_ready[0];
  assign arrival_ready = request_valid && !arrival_behind && candidate_ready[1];

  assign slot_free     = ready && !hold && !p_tag_write && !token_wait_valid;
  assign issue_fill    = slot_free && fill_ready;
  assign issue_replay  = slot_free && !fill_ready && replay_ready;
  assign issue_arrival = slot_free && !fill_ready && !replay_ready && arrival_ready;
  assign issue_request = issue_replay || issue_arrival;
  assign issue_any     = issue_fill || issue_request;
  assign move_arrival  = ready && !hold && request_valid && (arrival_behind || !candidate_ready[1]);
  assign token_enter   = !hold && ((p_tag_write && p_token_valid) || token_wait_valid);

  assign request_pop   = issue_arrival || move_arrival;
  assign fill_pop      = issue_fill;

  strand_tag_replay u_replay (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (move_arrival),
    .push_index   (request_index),
    .pop          (issue_replay),
    .entry_opcode (request_opcode),
    .entry_line   (request_line),
    .head_valid   (replay_valid),
    .head_index   (replay_index),
    .head_opcode  (candidate_opcode[0]),
    .head_line    (candidate_line[0]),
    .member       (replay_member)
  );

  // Issued operation
  logic [2:0]          issue_index;
  logic                issue_pick;
  logic [SET_BITS-1:0] issue_set;
  op_t                 issue_op;

  // The choice between the candidates leaves out the new request's own
  // checks. The pick is right whenever something issues, and it lets the
  // memory address and read enable settle before those checks.
  logic lookup_wanted;

  assign issue_pick    = !replay_ready;
  assign issue_index   = candidate_index[issue_pick];
  assign lookup_wanted = ready && !hold && (fill_valid || replay_valid || request_valid);

  always_comb begin
    issue_op = '0;
    if (fill_ready) begin
      issue_op.kind      = fill_own ? KIND_OWN : KIND_FILL;
      issue_op.line      = fill_line;
      issue_op.io        = fill_own ? owner_io : miss_io[fill_tag[1:0]];
      issue_op.id        = fill_id;
      issue_op.from_fill = 1'b1;
      issue_op.index     = fill_index;
      issue_op.entry     = fill_tag[1:0];
    end else begin
      case (candidate_opcode[issue_pick])
        OP_READ:       issue_op.kind = KIND_READ;
        OP_WRITE_FULL: issue_op.kind = KIND_WRITE;
        default:       issue_op.kind = KIND_PARTIAL;
      endcase
      if (candidate_join[issue_pick]) begin
        issue_op.kind  = KIND_JOIN;
        issue_op.entry = merge_entry[issue_pick];
      end else begin
        issue_op.entry = merge_free[issue_pick];
      end
      issue_op.line      = candidate_line[issue_pick];
      issue_op.io        = request_io[issue_index];
      issue_op.id        = request_id[issue_index];
      issue_op.from_fill = 1'b0;
      issue_op.index     = {1'b0, issue_index};
    end
  end

  assign issue_set = fill_ready ? fill_line[SET_BITS-1:0] : candidate_line[issue_pick][SET_BITS-1:0];

  // Egress room
  always_comb begin
    if (issue_fill) begin
      reserve_count = fill_need;
    end else if (issue_request) begin
      reserve_count = candidate_need[issue_pick];
    end else begin
      reserve_count = 2'd0;
    end
  end

  // Token waits in its own register while the front end holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_wait_valid <= 1'b0;
    end else if (hold && p_tag_write && p_token_valid) begin
      token_wait_valid <= 1'b1;
    end else if (!hold) begin
      token_wait_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && p_tag_write && p_token_valid) begin
      token_wait <= p_token;
    end
  end

  // Compare stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (!hold) begin
      c_valid <= issue_any || token_enter;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      c_count_clear <= walk_write[issue_set[0]] && walk_row[issue_set[0]] == issue_set[SET_BITS-1:1];
      c_match_d     <= issue_set == d_op.line[SET_BITS-1:0];
      c_match_p     <= issue_set == p_set;
      if (token_wait_valid) begin
        c_op <= token_wait;
      end else if (p_tag_write) begin
        c_op <= p_token;
      end else begin
        c_op <= issue_op;
      end
    end
  end

  // ==========================================================================
  // Tag and age memories
  // ==========================================================================

  logic                    tag_enable;
  logic                    tag_write;
  logic [SET_BITS-1:0]     tag_address;
  logic [ROW_BITS-1:0]     tag_write_row;
  logic [255:0]            tag_read_data [3];

  assign tag_write     = p_tag_write || init_active;
  assign tag_enable    = tag_write || lookup_wanted;
  assign tag_address   = init_active ? init_count[SET_BITS-1:0] : p_tag_write ? p_set : issue_set;
  assign tag_write_row = init_active ? '0 : p_codeword;

  for (genvar k = 0; k < 3; k++) begin : g_tag_ram
    strand_tag_ram u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (tag_address),
      .write_data (tag_write_row[256*k +: 256]),
      .read_data  (tag_read_data[k])
    );
  end

  // Bits 63:39 of an age row are unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [AGE_ROW_BITS-1:0] age_read_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar m = 0; m < 2; m++) begin : g_age_ram
    logic                    write_enable;
    logic [6:0]              write_address;
    logic [AGE_ROW_BITS-1:0] write_data;
    logic [AGE_ROW_BITS-1:0] write_mask;
    logic                    dispatch_write;

    assign dispatch_write = p_age_write && p_set[0] == 1'(m);

    always_comb begin
      write_data = '0;
      write_mask = '0;
      if (init_ages) begin
        write_address = init_count[6:0];
        write_mask    = '1;
      end else if (dispatch_write) begin
        write_address = p_set[SET_BITS-1:1];
        write_data[AGE_FIELD-1:0]                        = p_ages;
        write_data[AGE_FIELD +: FILL_COUNT_BITS]         = p_count;
        write_mask[AGE_FIELD-1:0]                        = '1;
        write_mask[AGE_FIELD +: FILL_COUNT_BITS]         = {FILL_COUNT_BITS{p_count_write}};
      end else begin
        write_address = walk_row[m];
        write_mask[AGE_FIELD +: FILL_COUNT_BITS]         = '1;
      end
    end

    assign write_enable = init_ages || dispatch_write || walk_write[m];

    strand_age_ram u_age_ram (
      .clk           (clk),
      .read_enable   (lookup_wanted && issue_set[0] == 1'(m)),
      .read_address  (issue_set[SET_BITS-1:1]),
      .read_data     (age_read_data[m]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [SET_BITS-1:0]        c_set;
  logic [ROW_BITS-1:0]        c_row;
  logic [AGE_FIELD+FILL_COUNT_BITS-1:0] c_age_row;
  lookup_t                    c_live;
  lookup_t                    c_result;

  assign c_set = c_op.line[SET_BITS-1:0];

  // The row that dispatch writes this cycle replaces the one read. The set
  // matches are registered at issue, against the operations that are now in
  // dispatch and access.
  logic bypass_row;
  logic bypass_p_ages;
  logic bypass_a_ages;

  assign bypass_row    = c_match_d && p_tag_write;
  assign bypass_p_ages = c_match_d && p_age_write;
  assign bypass_a_ages = c_match_p && a_age_write;

  assign c_row     = bypass_row ? p_codeword : {tag_read_data[2], tag_read_data[1], tag_read_data[0]};
  assign c_age_row = age_read_data[c_set[0]][AGE_FIELD+FILL_COUNT_BITS-1:0];

  strand_tag_compare u_compare (
    .row          (c_row),
    .tag          (c_op.line[LINE_BITS-1:SET_BITS]),
    .hit          (c_live.hit),
    .single_error (c_live.row.single_error),
    .double_error (c_live.row.double_error)
  );

  // The age memory returns the old row when it is written in the read
  // cycle, so the write of the operation now in access is bypassed as well.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      c_live.row.data[w]  = c_row[ENTRY_BITS*w +: ENTRY_DATA_BITS];
      c_live.row.check[w] = c_row[ENTRY_BITS*w + ENTRY_DATA_BITS +: ENTRY_CHECK_BITS];
    end
    if (bypass_p_ages) begin
      c_live.ages  = p_ages;
      c_live.count = p_count;
    end else if (bypass_a_ages) begin
      c_live.ages  = a_ages;
      c_live.count = a_count;
    end else begin
      c_live.ages  = c_age_row[AGE_FIELD-1:0];
      c_live.count = c_age_row[AGE_FIELD +: FILL_COUNT_BITS];
    end
    if (c_count_clear) begin
      c_live.count = '0;
    end
  end

  assign c_result = skid_valid ? skid : c_live;

  // A merge entry of the set holds its way until the merged write is out.
  // The way is looked up here, and the merged write that frees it while the
  // operation moves on clears it again. No entry of the set can become held
  // in that time, as the writes and fills that do so block the set.
  logic                held_valid;
  logic [3:0]          held_way;
  logic [1:0]          held_entry;
  logic [WAYS-1:0]     c_merge_held;
  logic                c_held_freed;
  logic                d_held_freed;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      c_merge_held[w] = held_valid && held_way == 4'(w);
    end
  end

  assign c_held_freed = p_merge_free && p_merge_bank == c_set[1:0] && p_merge_entry == held_entry;
  assign d_held_freed = p_merge_free && p_merge_bank == d_op.line[1:0] && p_merge_entry == d_merge_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= hold;
    end
  end

  logic skid_clk;

  strand_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= c_live;
  end

  // ==========================================================================
  // Decide
  // ==========================================================================

  logic                       fire;
  logic [SET_BITS-1:0]        d_set;
  logic [TAG_BITS-1:0]        d_tag;
  logic                       patch_row;
  logic                       patch_ages;
  logic [ENTRY_DATA_BITS-1:0] entry    [WAYS];
  logic [WAYS-1:0]            entry_valid;
  logic [WAYS-1:0]            entry_hit;
  logic [WAYS-1:0]            recompare;
  logic [AGE_FIELD-1:0]       ages;
  logic [FILL_COUNT_BITS-1:0] count;
  logic                       errors;
  logic                       error_rewrite;

  assign d_lookup = d_valid && d_op.kind != KIND_TOKEN;
  assign d_set    = d_op.line[SET_BITS-1:0];
  assign d_tag    = d_op.line[LINE_BITS-1:SET_BITS];

  // The operation in dispatch writes this set one cycle after this one read
  // it. Only a read can be that close, so its touched bit and ages are all
  // that it changes beyond the corrections both of them see. The set match
  // is registered on the way into decide.
  assign patch_row  = d_patch_row;
  assign patch_ages = d_patch_ages;

  // Entries are used as read unless a single error holds the operation, in
  // which case the corrected row replaces them for the second decide cycle.
  // An entry with a double error reads as invalid and is written as zero.
  logic [ENTRY_DATA_BITS-1:0] corrected [WAYS];
  logic [WAYS-1:0]            touched_patch;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct
    // Only the corrected data is used here, the flags came from compare
    /* verilator lint_off UNUSEDSIGNAL */
    logic single_error;
    logic double_error;
    /* verilator lint_on UNUSEDSIGNAL */

    strand_secded_decode #(
      .DATA_WIDTH  (ENTRY_DATA_BITS),
      .CHECK_WIDTH (ENTRY_CHECK_BITS)
    ) u_decode (
      .data         (d_data[w]),
      .check        (d_check[w]),
      .corrected    (corrected[w]),
      .single_error (single_error),
      .double_error (double_error)
    );
  end

  // The corrected tag is compared as its difference from the stored one, so
  // the request side of the compare runs beside the correction.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      touched_patch[w] = (patch_row && p_touch && p_way == 4'(w)) || (d_patch_touch && d_patch_way == 4'(w));
      if (d_double[w]) begin
        entry[w] = '0;
      end else begin
        entry[w] = d_data[w];
      end
      entry[w][TOUCHED_BIT] = entry[w][TOUCHED_BIT] || touched_patch[w];
      entry_valid[w]        = entry[w][STATE_LSB +: 2] != STATE_INVALID;
      recompare[w]          = !d_double[w] && corrected[w][STATE_LSB +: 2] != STATE_INVALID
                           && (d_data[w][TAG_BITS-1:0] ^ d_tag) == (d_data[w][TAG_BITS-1:0] ^ corrected[w][TAG_BITS-1:0]);
    end
  end

  assign entry_hit = d_hit & ~d_double;
  assign ages      = patch_ages ? p_ages : d_ages;
  assign count     = patch_ages ? p_count : d_count;

  // Correctable error: hold one clock and compare the corrected row again.
  // Errors that the read just ahead has already rewritten are not counted.
  assign errors        = |d_single || |d_double;
  assign error_rewrite = d_rechecked ? d_error_rewrite : errors && !patch_row;
  assign hold          = d_lookup && !d_rechecked && |d_single;
  assign fire          = d_valid && !hold;

  assign tag_fixed = hold && !patch_row;
  assign tag_lost  = d_lookup && !d_rechecked && |d_double && !patch_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (!hold) begin
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    d_patch_way <= p_way;
    if (hold) begin
      for (int w = 0; w < WAYS; w++) begin
        d_data[w] <= corrected[w];
      end
      d_hit           <= recompare;
      d_merge_held    <= d_held_freed ? '0 : d_merge_held;
      d_ages          <= ages;
      d_count         <= count;
      d_patch_row     <= 1'b0;
      d_patch_ages    <= 1'b0;
      d_rechecked     <= 1'b1;
      d_error_rewrite <= error_rewrite;
      d_patch_touch   <= patch_row && p_touch;
    end else begin
      d_op            <= c_op;
      d_data          <= c_result.row.data;
      d_hit           <= c_result.hit;
      d_ages          <= c_result.ages;
      d_count         <= c_result.count;
      d_merge_held    <= c_held_freed ? '0 : c_merge_held;
      d_merge_entry   <= held_entry;
      d_patch_row     <= fire && d_lookup && rewrite && c_set == d_set;
      d_patch_ages    <= fire && d_lookup && age_write && c_set == d_set;
      d_rechecked     <= 1'b0;
      d_error_rewrite <= 1'b0;
      d_patch_touch   <= 1'b0;
    end
  end

  // Check bits and flags keep their value through a hold
  logic row_clk;

  strand_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    d_check  <= c_result.row.check;
    d_single <= c_result.row.single_error;
    d_double <= c_result.row.double_error;
  end

  // Hit and victim, one-hot
  logic [WAYS-1:0]      victim;
  logic [AGE_FIELD-1:0] aged;

  assign hit = |entry_hit;

  // A merged write dispatched in this cycle frees its way for this decision
  logic [WAYS-1:0] decide_held;

  assign decide_held = d_held_freed ? '0 : d_merge_held;

  strand_tag_victim u_victim (
    .valid   (entry_valid),
    .ages    (ages),
    .io      (d_op.io),
    .io_ways (io_ways),
    .held    (decide_held),
    .victim  (victim),
    .aged    (aged)
  );

  function automatic logic [3:0] encode(input logic [WAYS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (onehot[w]) begin
        index = index | 4'(w);
      end
    end
    return index;
  endfunction

  // Outcome
  logic                       is_read;
  logic                       is_write;
  logic                       is_partial;
  logic                       is_join;
  logic                       is_fill;
  logic                       is_own;
  logic                       is_token;
  logic                       read_hit;
  logic                       read_miss;
  logic                       touch;
  logic                       modify;
  logic                       fill_allocate;
  logic                       allocate;
  logic [WAYS-1:0]            target;
  logic [3:0]                 way;
  logic [ENTRY_DATA_BITS-1:0] hit_entry;
  logic [ENTRY_DATA_BITS-1:0] victim_entry;
  logic                       victim_valid;
  logic                       writeback;
  logic                       hot;
  logic                       age_three;

  assign is_read    = d_op.kind == KIND_READ;
  assign is_write   = d_op.kind == KIND_WRITE;
  assign is_partial = d_op.kind == KIND_PARTIAL;
  assign is_join    = d_op.kind == KIND_JOIN;
  assign is_fill    = d_op.kind == KIND_FILL;
  assign is_own     = d_op.kind == KIND_OWN;
  assign is_token   = d_op.kind == KIND_TOKEN;

  always_comb begin
    hit_entry    = '0;
    victim_entry = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_entry    = hit_entry | (entry[w] & {ENTRY_DATA_BITS{entry_hit[w]}});
      victim_entry = victim_entry | (entry[w] & {ENTRY_DATA_BITS{victim[w]}});
    end
  end

  assign victim_valid = victim_entry[STATE_LSB +: 2] != STATE_INVALID;

  assign read_hit      = is_read && hit;
  assign read_miss     = is_read && !hit;
  assign touch         = read_hit && !d_op.io && hit_entry[IO_BIT] && !hit_entry[TOUCHED_BIT];
  assign modify        = hit && (is_write || is_partial || is_own);
  assign fill_allocate = is_fill && !hit && !miss_marked[d_op.entry];
  assign allocate      = !hit && (is_write || is_own || fill_allocate);
  assign writeback     = allocate && victim_valid && victim_entry[STATE_LSB +: 2] == STATE_DIRTY;
  assign rewrite       = is_write || is_partial || is_fill || is_own || touch || (d_lookup && error_rewrite);
  assign target        = hit ? entry_hit : victim;
  assign way           = encode(target);

  // A DMA write into an I/O line that the core has not read leaves it oldest
  assign age_three = modify && d_op.io && hit_entry[IO_BIT] && !hit_entry[TOUCHED_BIT];
  assign hot       = count >= FILL_COUNT_BITS'(HOT_THRESHOLD);

  assign walk_start      = fire && allocate && count == FILL_COUNT_BITS'(FILL_COUNT_MAX - 1);
  // Registered, to keep the victim choice out of the epoch counter paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_eviction <= 1'b0;
      core_miss       <= 1'b0;
    end else begin
      unread_eviction <= fire && allocate && victim_valid && victim_entry[IO_BIT] && !victim_entry[TOUCHED_BIT];
      core_miss       <= fire && read_miss && !d_op.io;
    end
  end

  // New entry of the way written
  logic [ENTRY_DATA_BITS-1:0] new_entry;
  logic                       write_entry;

  always_comb begin
    new_entry   = hit_entry;
    write_entry = touch || modify || allocate;
    if (allocate) begin
      new_entry[TAG_BITS-1:0]   = d_tag;
      new_entry[STATE_LSB +: 2] = fill_allocate ? STATE_CLEAN : STATE_DIRTY;
      new_entry[IO_BIT]         = d_op.io;
      new_entry[TOUCHED_BIT]    = !d_op.io;
    end else if (modify) begin
      new_entry[STATE_LSB +: 2] = STATE_DIRTY;
    end else begin
      new_entry[TOUCHED_BIT]    = 1'b1;
    end
  end

  // New ages and fill counter
  logic [AGE_FIELD-1:0]       new_ages;
  logic [FILL_COUNT_BITS-1:0] new_count;

  always_comb begin
    new_ages  = ages;
    new_count = count;
    age_write = read_hit || modify || allocate;
    if (allocate) begin
      new_ages = aged;
      if (count != FILL_COUNT_BITS'(FILL_COUNT_MAX)) begin
        new_count = count + 1'b1;
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      if (allocate && victim[w]) begin
        new_ages[AGE_BITS*w +: AGE_BITS] = (d_op.io && hot) ? 2'd3 : 2'd2;
      end else if (!allocate && entry_hit[w]) begin
        new_ages[AGE_BITS*w +: AGE_BITS] = age_three ? 2'd3 : 2'd0;
      end
    end
  end

  // First and second bank commands
  logic [2:0] first_op;
  logic       first_clear;
  logic       first_forward;
  logic       first_data;
  logic       second;
  logic [2:0] second_op;
  logic       second_forward;
  logic       second_data;
  logic       second_push;
  logic       merge_done_now;

  always_comb begin
    first_op       = BANK_IDLE;
    first_clear    = 1'b0;
    first_forward  = 1'b0;
    first_data     = 1'b0;
    second         = 1'b0;
    second_op      = BANK_IDLE;
    second_forward = 1'b0;
    second_data    = 1'b0;
    second_push    = 1'b0;
    merge_done_now = 1'b0;
    case (d_op.kind)
      KIND_READ: begin
        if (hit) begin
          first_op = BANK_READ;
        end
      end
      KIND_WRITE: begin
        if (writeback) begin
          first_op    = BANK_READ;
          second      = 1'b1;
          second_op   = BANK_WRITE;
          second_data = 1'b1;
        end else begin
          first_op    = BANK_WRITE;
          first_data  = 1'b1;
        end
      end
      KIND_PARTIAL: begin
        first_data = 1'b1;
        if (hit) begin
          first_op  = BANK_MERGE_READ;
          second    = 1'b1;
          second_op = BANK_MERGE_WRITE;
        end else begin
          first_op    = BANK_MERGE_STORE;
          first_clear = 1'b1;
        end
      end
      KIND_JOIN: begin
        first_op   = BANK_MERGE_STORE;
        first_data = 1'b1;
      end
      KIND_FILL: begin
        if (writeback) begin
          first_op       = BANK_READ;
          second         = 1'b1;
          second_op      = BANK_WRITE;
          second_forward = 1'b1;
          second_data    = 1'b1;
          second_push    = 1'b1;
        end else begin
          first_op       = allocate ? BANK_WRITE : BANK_FORWARD;
          first_forward  = 1'b1;
          first_data     = 1'b1;
        end
      end
      KIND_OWN: begin
        if (writeback) begin
          first_op       = BANK_READ;
          second         = 1'b1;
          second_op      = BANK_MERGE_WRITE;
          second_data    = 1'b1;
        end else begin
          first_op       = BANK_MERGE_WRITE;
          first_data     = 1'b1;
          merge_done_now = 1'b1;
        end
      end
      default: begin
        first_op      = d_op.command;
        first_forward = d_op.forward;
        first_data    = d_op.carries_data;
      end
    endcase
  end

  logic [3:0] command_way;

  assign command_way = is_token ? d_op.way : way;

  // Message pushed to the egress at return
  logic                    push;
  logic [OUT_HDR_BITS-1:0] hdr;
  logic [LINE_BITS-1:0]    victim_line;

  assign victim_line = {victim_entry[TAG_BITS-1:0], d_set};

  always_comb begin
    push = 1'b0;
    hdr  = '0;
    if (read_hit) begin
      push                              = 1'b1;
      hdr[OUT_OPCODE_LSB +: 3]          = MSG_DATA;
      hdr[OUT_ID_LSB +: ID_BITS]        = d_op.id;
    end else if (read_miss) begin
      push                              = 1'b1;
      hdr[OUT_OPCODE_LSB +: 3]          = MSG_MISS;
      hdr[OUT_LINE_LSB +: LINE_BITS]    = d_op.line;
      hdr[OUT_TAG_LSB +: MISS_TAG_BITS] = MISS_TAG_BITS'(miss_free_entry);
    end else if (is_partial && !hit) begin
      push                              = 1'b1;
      hdr[OUT_OPCODE_LSB +: 3]          = MSG_OWN;
      hdr[OUT_LINE_LSB +: LINE_BITS]    = d_op.line;
      hdr[OUT_TAG_LSB +: MISS_TAG_BITS] = {2'b10, d_set[1:0], d_op.entry};
    end else if (writeback) begin
      push                              = 1'b1;
      hdr[OUT_OPCODE_LSB +: 3]          = MSG_WRITEBACK;
      hdr[OUT_LINE_LSB +: LINE_BITS]    = victim_line;
    end else if (is_fill || (is_token && d_op.push)) begin
      push                              = 1'b1;
      hdr[OUT_OPCODE_LSB +: 3]          = MSG_DATA;
      hdr[OUT_ID_LSB +: ID_BITS]        = d_op.id;
      hdr[OUT_ID_LSB + ID_BITS]         = 1'b1;
    end
  end

  // Unneeded egress room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserve_count <= 2'd0;
    end else begin
      unreserve_count <= {1'b0, fire && !writeback && (is_write || is_fill || is_own || (is_partial && hit))};
    end
  end

  // Error injection into the next tag or data write
  logic inject_tag;
  logic inject_bank;

  // The register clears its arm a cycle after the pulse, which is registered
  // here, so the arm is ignored for that cycle to avoid a second injection.
  logic inject_ready;

  assign inject_ready = inject_armed && !inject_taken;
  assign inject_tag   = fire && inject_ready && !inject_data && rewrite && write_entry && !is_token;
  assign inject_bank  = fire && inject_ready && inject_data && (first_op == BANK_WRITE || first_op == BANK_MERGE_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
    end else begin
      inject_taken <= inject_tag || inject_bank;
    end
  end

  // Token of the second command
  op_t token;

  always_comb begin
    token              = '0;
    token.kind         = KIND_TOKEN;
    token.line         = d_op.line;
    token.id           = d_op.id;
    token.from_fill    = d_op.from_fill;
    token.index        = d_op.index;
    token.entry        = d_op.entry;
    token.command      = second_op;
    token.way          = way;
    token.forward      = second_forward;
    token.carries_data = second_data;
    token.merge_free   = is_partial || is_own;
    token.push         = second_push;
  end

  // Merge and miss table updates
  logic merge_resolve;
  logic miss_allocate;
  logic miss_mark;
  logic miss_release;

  assign merge_resolve = fire && (is_partial || is_own);
  assign miss_allocate = fire && read_miss;
  assign miss_mark     = fire && (is_write || is_partial || is_join || is_own || allocate);
  assign miss_release  = fire && is_fill;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_tag_write   <= 1'b0;
      p_age_write   <= 1'b0;
      p_cmd_valid   <= 1'b0;
      p_token_valid <= 1'b0;
      p_release     <= 1'b0;
      p_merge_free  <= 1'b0;
      p_push        <= 1'b0;
      p_touch       <= 1'b0;
    end else begin
      p_tag_write   <= fire && rewrite && !is_token;
      p_age_write   <= fire && age_write && !is_token;
      p_cmd_valid   <= fire && first_op != BANK_IDLE;
      p_token_valid <= fire && second;
      p_release     <= fire && first_data && !second_data;
      p_merge_free  <= fire && (merge_done_now || (is_token && d_op.merge_free));
      p_push        <= fire && push;
      p_touch       <= fire && touch;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      p_set           <= d_set;
      p_way           <= way;
      p_count_write   <= allocate;
      p_ages          <= new_ages;
      p_count         <= new_count;
      p_cmd_bank      <= d_set[1:0];
      p_cmd_op        <= first_op;
      p_cmd_sub       <= command_way[3:2];
      p_cmd_row       <= {d_set[SET_BITS-1:2], command_way[1:0]};
      p_cmd_entry     <= d_op.entry;
      p_cmd_clear     <= first_clear;
      p_cmd_forward   <= first_forward;
      p_flip_bits     <= inject_bank ? inject_bits : 8'd0;
      p_flip_words    <= inject_bank ? inject_words : 8'd0;
      p_token         <= token;
      p_release_fill  <= d_op.from_fill;
      p_release_index <= d_op.index;
      p_merge_bank    <= d_set[1:0];
      p_merge_entry   <= d_op.entry;
      p_hdr           <= hdr;
      p_id            <= read_miss ? d_op.id : '0;
    end
  end

  // Wide registers are clocked only for operations that can write them.
  // The enables depend on the kind of operation alone, to be early enough
  // for the clock gates.
  logic p_code_clk;
  logic p_data_clk;
  logic carries_data;

  assign carries_data = is_write || is_partial || is_join || is_fill || is_own || (is_token && d_op.carries_data);

  strand_clock_gate u_p_code_gate (
    .clk         (clk),
    .enable      (fire && d_lookup),
    .test_enable (scan_en),
    .gated_clk   (p_code_clk)
  );

  strand_clock_gate u_p_data_gate (
    .clk         (clk),
    .enable      (fire && carries_data),
    .test_enable (scan_en),
    .gated_clk   (p_data_clk)
  );

  // Every entry is encoded from the row before the victim is known, and the
  // new entry apart, so that the victim only steers the final choice.
  logic [CODE_BITS-1:0]        entry_code [WAYS];
  logic [ENTRY_CHECK_BITS-1:0] new_check;
  logic [ENTRY_CHECK_BITS-1:0] new_flip;

  for (genvar w = 0; w < WAYS; w++) begin : g_encode
    logic [ENTRY_CHECK_BITS-1:0] check;

    strand_secded_encode #(
      .DATA_WIDTH  (ENTRY_DATA_BITS),
      .CHECK_WIDTH (ENTRY_CHECK_BITS)
    ) u_encode (
      .data  (entry[w]),
      .check (check)
    );

    assign entry_code[w] = {check, entry[w]};
  end

  strand_secded_encode #(
    .DATA_WIDTH  (ENTRY_DATA_BITS),
    .CHECK_WIDTH (ENTRY_CHECK_BITS)
  ) u_encode_new (
    .data  (new_entry),
    .check (new_check)
  );

  assign new_flip = inject_tag ? inject_bits[ENTRY_CHECK_BITS-1:0] : '0;

  always_ff @(posedge p_code_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (write_entry && target[w]) begin
        p_code[w] <= {new_check ^ new_flip, new_entry};
      end else begin
        p_code[w] <= entry_code[w];
      end
    end
  end

  always_ff @(posedge p_data_clk) begin
    p_wr_data <= data_out;
    p_wr_be   <= data_be;
  end

  assign data_from_fill = d_op.from_fill;
  assign data_index     = d_op.index;

  // Bank command outputs
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cmd_valid[b] = p_cmd_valid && p_cmd_bank == 2'(b);
    end
  end

  assign cmd_op         = p_cmd_op;
  assign cmd_sub        = p_cmd_sub;
  assign cmd_row        = p_cmd_row;
  assign cmd_entry      = p_cmd_entry;
  assign cmd_clear      = p_cmd_clear;
  assign cmd_forward    = p_cmd_forward;
  assign cmd_flip_bits  = p_flip_bits;
  assign cmd_flip_words = p_flip_words;
  assign wr_data        = p_wr_data;
  assign wr_be          = p_wr_be;

  // Buffer releases. A read is released a cycle after it issues, to keep the
  // issue choice out of the ingress credit logic.
  logic       read_release;
  logic [2:0] read_release_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_release <= 1'b0;
    end else begin
      read_release <= issue_request && candidate_opcode[issue_pick] == OP_READ;
    end
  end

  always_ff @(posedge clk) begin
    read_release_index <= issue_index;
  end

  always_comb begin
    request_release = '0;
    fill_release    = '0;
    if (read_release) begin
      request_release[read_release_index] = 1'b1;
    end
    if (p_release && !p_release_fill) begin
      request_release[p_release_index[2:0]] = 1'b1;
    end
    if (p_release && p_release_fill) begin
      fill_release[p_release_index] = 1'b1;
    end
  end

  // Access stage copy of the age write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_age_write <= 1'b0;
    end else begin
      a_age_write <= p_age_write;
    end
  end

  always_ff @(posedge clk) begin
    if (p_age_write) begin
      a_set   <= p_set;
      a_ages  <= p_ages;
      a_count <= p_count;
    end
  end

  // ==========================================================================
  // Tables
  // ==========================================================================

  strand_merge_table u_merge_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .query_line     (candidate_line),
    .query_match    (merge_match),
    .query_waiting  (merge_waiting),
    .query_entry    (merge_entry),
    .query_room     (merge_room),
    .query_free     (merge_free),
    .allocate       (issue_request && issue_op.kind == KIND_PARTIAL),
    .allocate_line  (issue_op.line),
    .allocate_io    (issue_op.io),
    .allocate_entry (issue_op.entry),
    .resolve        (merge_resolve),
    .resolve_bank   (d_set[1:0]),
    .resolve_entry  (d_op.entry),
    .resolve_held   (hit || is_own),
    .resolve_way    (way),
    .free_valid     (p_merge_free),
    .free_bank      (p_merge_bank),
    .free_entry     (p_merge_entry),
    .held_set       (c_set),
    .held_valid     (held_valid),
    .held_way       (held_way),
    .held_entry     (held_entry),
    .owner_bank     (fill_tag[3:2]),
    .owner_entry    (fill_tag[1:0]),
    .owner_io       (owner_io)
  );

  strand_miss_table u_miss_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .free_count    (miss_free_count),
    .free_entry    (miss_free_entry),
    .allocate      (miss_allocate),
    .allocate_line (d_op.line),
    .allocate_io   (d_op.io),
    .mark          (miss_mark),
    .mark_line     (d_op.line),
    .release_valid (miss_release),
    .release_entry (d_op.entry),
    .entry_marked  (miss_marked),
    .entry_io      (miss_io)
  );

  // ==========================================================================
  // Return
  // ==========================================================================

  strand_tag_return u_return (
    .clk                (clk),
    .rst_n              (rst_n),
    .dispatch_push      (p_push),
    .dispatch_hdr       (p_hdr),
    .dispatch_id        (p_id),
    .rd_valid           (rd_valid),
    .rd_data            (rd_data),
    .rd_check           (rd_check),
    .rd_fixed           (rd_fixed),
    .rd_err             (rd_err),
    .rd_poison          (rd_poison),
    .return_push        (return_push),
    .return_hdr         (return_hdr),
    .return_id          (return_id),
    .bank_returns       (bank_returns),
    .bank_err           (bank_err),
    .bank_data          (bank_data),
    .data_fixed         (data_fixed),
    .data_lost          (data_lost),
    .poisoned           (poisoned)
  );

  // Assertions wait for a first reset, because a random start state
  // breaks them before the synchronized reset arrives.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) issue_any |-> !tag_write);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) token_wait_valid |-> !p_tag_write);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) hold |-> !skid_valid && !token_wait_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) reserve_count != '0 |-> 4'(reserve_count) <= room);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fire && d_lookup |-> $onehot0(entry_hit));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) fire && second |-> rewrite);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) d_lookup && !d_rechecked |-> patch_row == (p_tag_write && p_set == d_set));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) c_valid && c_op.kind != KIND_TOKEN && !skid_valid |->
    bypass_row == (p_tag_write && p_set == c_set) && bypass_p_ages == (p_age_write && p_set == c_set)
    && (bypass_p_ages || bypass_a_ages == (a_age_write && a_set == c_set)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) d_lookup && !d_rechecked |-> patch_ages == (p_age_write && p_set == d_set));

endmodule
