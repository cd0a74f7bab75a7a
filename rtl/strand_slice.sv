// ============================================================================
// strand_slice.sv : last-level cache slice, top level
// ============================================================================
module strand_slice
  import strand_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,
  // Chains 16 to 20 are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   in_valid,
  input  logic [IN_HDR_BITS-1:0] in_hdr,
  input  logic [DATA_BITS-1:0]   in_data,
  input  logic [BE_BITS-1:0]     in_be,
  input  logic                   in_link,
  output logic                   in_crd_req,
  output logic                   in_crd_fill,
  output logic                   in_crd_link,

  output logic                   out_valid,
  output logic [OUT_HDR_BITS-1:0] out_hdr,
  output logic [DATA_BITS-1:0]   out_data,
  output logic                   out_link,
  input  logic                   out_crd,
  input  logic                   out_crd_link,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic ring_reset_n;
  logic bank_rst_n;
  logic egress_rst_n;
  logic core_in_reset;

  strand_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  strand_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // The bank and egress resets are registered once more here because the
  // banks and the east column sit far from the synchronizer. They reach
  // them one cycle later.
  always_ff @(posedge clk) begin
    bank_rst_n    <= core_rst_n;
    egress_rst_n  <= core_rst_n;
    core_in_reset <= !core_rst_n;
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                   ready;
  logic                   request_valid;
  logic [2:0]             request_index;
  logic                   request_pop;
  logic [3:0]             request_opcode [REQ_ENTRIES];
  logic                   request_io     [REQ_ENTRIES];
  logic [LINE_BITS-1:0]   request_line   [REQ_ENTRIES];
  logic [ID_BITS-1:0]     request_id     [REQ_ENTRIES];
  logic [REQ_ENTRIES-1:0] request_release;
  logic                   fill_valid;
  logic [3:0]             fill_index;
  logic [LINE_BITS-1:0]   fill_line;
  logic [ID_BITS-1:0]     fill_id;
  logic [MISS_TAG_BITS-1:0] fill_tag;
  logic                   fill_pop;
  logic [FILL_ENTRIES-1:0] fill_release;
  logic                   data_from_fill;
  logic [3:0]             data_index;
  logic [DATA_BITS-1:0]   data_out;
  logic [BE_BITS-1:0]     data_be;

  strand_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ready           (ready),
    .in_valid        (in_valid),
    .in_hdr          (in_hdr),
    .in_data         (in_data),
    .in_be           (in_be),
    .in_link         (in_link),
    .in_crd_req      (in_crd_req),
    .in_crd_fill     (in_crd_fill),
    .in_crd_link     (in_crd_link),
    .request_valid   (request_valid),
    .request_index   (request_index),
    .request_pop     (request_pop),
    .request_opcode  (request_opcode),
    .request_io      (request_io),
    .request_line    (request_line),
    .request_id      (request_id),
    // Byte enables reach the banks through the data read port
    /* verilator lint_off PINCONNECTEMPTY */
    .request_be      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .request_release (request_release),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_line       (fill_line),
    .fill_id         (fill_id),
    .fill_tag        (fill_tag),
    .fill_pop        (fill_pop),
    .fill_release    (fill_release),
    .data_from_fill  (data_from_fill),
    .data_index      (data_index),
    .data_out        (data_out),
    .data_be         (data_be),
    .scan_en         (scan_en)
  );

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  logic [3:0]              room;
  logic [1:0]              reserve_count;
  logic [1:0]              unreserve_count;
  logic                    return_push;
  logic [OUT_HDR_BITS-1:0] return_hdr;
  logic [ID_BITS-1:0]      return_id;
  logic                    bank_returns;
  logic                    bank_err;
  logic [DATA_BITS-1:0]    bank_data;

  logic [BANKS-1:0]        cmd_valid;
  logic [2:0]              cmd_op;
  logic [1:0]              cmd_sub;
  logic [7:0]              cmd_row;
  logic [1:0]              cmd_entry;
  logic                    cmd_clear;
  logic                    cmd_forward;
  logic [7:0]              cmd_flip_bits;
  logic [7:0]              cmd_flip_words;
  logic [DATA_BITS-1:0]    wr_data;
  logic [BE_BITS-1:0]      wr_be;
  logic [BANKS-1:0]        rd_valid;
  logic [DATA_BITS-1:0]    rd_data [BANKS];
  logic [BANKS-1:0]        rd_check;
  logic [BANKS-1:0]        rd_fixed;
  logic [BANKS-1:0]        rd_err;
  logic [BANKS-1:0]        rd_poison;

  logic [3:0]              io_ways;
  logic                    unread_eviction;
  logic                    core_miss;
  logic                    tag_fixed;
  logic                    tag_lost;
  logic                    data_fixed;
  logic                    data_lost;
  logic                    poisoned;
  logic                    walk_started;
  logic                    inject_armed;
  logic                    inject_data;
  logic [7:0]              inject_bits;
  logic [7:0]              inject_words;
  logic                    inject_taken;

  strand_tag_pipe u_tag_pipe (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ready           (ready),
    .request_valid   (request_valid),
    .request_index   (request_index),
    .request_pop     (request_pop),
    .request_opcode  (request_opcode),
    .request_io      (request_io),
    .request_line    (request_line),
    .request_id      (request_id),
    .request_release (request_release),
    .fill_valid      (fill_valid),
    .fill_index      (fill_index),
    .fill_line       (fill_line),
    .fill_id         (fill_id),
    .fill_tag        (fill_tag),
    .fill_pop        (fill_pop),
    .fill_release    (fill_release),
    .data_from_fill  (data_from_fill),
    .data_index      (data_index),
    .data_out        (data_out),
    .data_be         (data_be),
    .room            (room),
    .reserve_count   (reserve_count),
    .unreserve_count (unreserve_count),
    .return_push     (return_push),
    .return_hdr      (return_hdr),
    .return_id       (return_id),
    .bank_returns    (bank_returns),
    .bank_err        (bank_err),
    .bank_data       (bank_data),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_sub         (cmd_sub),
    .cmd_row         (cmd_row),
    .cmd_entry       (cmd_entry),
    .cmd_clear       (cmd_clear),
    .cmd_forward     (cmd_forward),
    .cmd_flip_bits   (cmd_flip_bits),
    .cmd_flip_words  (cmd_flip_words),
    .wr_data         (wr_data),
    .wr_be           (wr_be),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_check        (rd_check),
    .rd_fixed        (rd_fixed),
    .rd_err          (rd_err),
    .rd_poison       (rd_poison),
    .io_ways         (io_ways),
    .unread_eviction (unread_eviction),
    .core_miss       (core_miss),
    .tag_fixed       (tag_fixed),
    .tag_lost        (tag_lost),
    .data_fixed      (data_fixed),
    .data_lost       (data_lost),
    .poisoned        (poisoned),
    .walk_started    (walk_started),
    .inject_armed    (inject_armed),
    .inject_data     (inject_data),
    .inject_bits     (inject_bits),
    .inject_words    (inject_words),
    .inject_taken    (inject_taken)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  strand_bank u_bank_0 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .cmd_valid      (cmd_valid[0]),
    .cmd_op         (cmd_op),
    .cmd_sub        (cmd_sub),
    .cmd_row        (cmd_row),
    .cmd_entry      (cmd_entry),
    .cmd_clear      (cmd_clear),
    .cmd_forward    (cmd_forward),
    .cmd_flip_bits  (cmd_flip_bits),
    .cmd_flip_words (cmd_flip_words),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .rd_valid       (rd_valid[0]),
    .rd_data        (rd_data[0]),
    .rd_check       (rd_check[0]),
    .rd_fixed       (rd_fixed[0]),
    .rd_err         (rd_err[0]),
    .rd_poison      (rd_poison[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  strand_bank u_bank_1 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .cmd_valid      (cmd_valid[1]),
    .cmd_op         (cmd_op),
    .cmd_sub        (cmd_sub),
    .cmd_row        (cmd_row),
    .cmd_entry      (cmd_entry),
    .cmd_clear      (cmd_clear),
    .cmd_forward    (cmd_forward),
    .cmd_flip_bits  (cmd_flip_bits),
    .cmd_flip_words (cmd_flip_words),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .rd_valid       (rd_valid[1]),
    .rd_data        (rd_data[1]),
    .rd_check       (rd_check[1]),
    .rd_fixed       (rd_fixed[1]),
    .rd_err         (rd_err[1]),
    .rd_poison      (rd_poison[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  strand_bank u_bank_2 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .cmd_valid      (cmd_valid[2]),
    .cmd_op         (cmd_op),
    .cmd_sub        (cmd_sub),
    .cmd_row        (cmd_row),
    .cmd_entry      (cmd_entry),
    .cmd_clear      (cmd_clear),
    .cmd_forward    (cmd_forward),
    .cmd_flip_bits  (cmd_flip_bits),
    .cmd_flip_words (cmd_flip_words),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .rd_valid       (rd_valid[2]),
    .rd_data        (rd_data[2]),
    .rd_check       (rd_check[2]),
    .rd_fixed       (rd_fixed[2]),
    .rd_err         (rd_err[2]),
    .rd_poison      (rd_poison[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  strand_bank u_bank_3 (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .cmd_valid      (cmd_valid[3]),
    .cmd_op         (cmd_op),
    .cmd_sub        (cmd_sub),
    .cmd_row        (cmd_row),
    .cmd_entry      (cmd_entry),
    .cmd_clear      (cmd_clear),
    .cmd_forward    (cmd_forward),
    .cmd_flip_bits  (cmd_flip_bits),
    .cmd_flip_words (cmd_flip_words),
    .wr_data        (wr_data),
    .wr_be          (wr_be),
    .rd_valid       (rd_valid[3]),
    .rd_data        (rd_data[3]),
    .rd_check       (rd_check[3]),
    .rd_fixed       (rd_fixed[3]),
    .rd_err         (rd_err[3]),
    .rd_poison      (rd_poison[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // ==========================================================================
  // Egress
  // ==========================================================================

  logic departed;

  strand_egress_room u_egress_room (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .reserve_count   (reserve_count),
    .unreserve_count (unreserve_count),
    .departed        (departed),
    .room            (room)
  );

  strand_egress u_egress (
    .clk             (clk),
    .rst_n           (egress_rst_n),
    .link_enable     (core_rst_n),
    .scan_en         (scan_en),
    .departed        (departed),
    .return_push     (return_push),
    .return_hdr      (return_hdr),
    .return_id       (return_id),
    .bank_returns    (bank_returns),
    .bank_err        (bank_err),
    .bank_data       (bank_data),
    .out_valid       (out_valid),
    .out_hdr         (out_hdr),
    .out_data        (out_data),
    .out_link        (out_link),
    .out_crd         (out_crd),
    .out_crd_link    (out_crd_link)
  );

  // ==========================================================================
  // I/O ways and registers
  // ==========================================================================

  logic [15:0] grow_threshold;
  logic [15:0] shrink_threshold;
  logic [15:0] last_unread;
  logic [15:0] last_core_misses;
  logic        epoch_end;

  strand_io_ctrl u_io_ctrl (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .unread_eviction  (unread_eviction),
    .core_miss        (core_miss),
    .grow_threshold   (grow_threshold),
    .shrink_threshold (shrink_threshold),
    .io_ways          (io_ways),
    .last_unread      (last_unread),
    .last_core_misses (last_core_misses),
    .epoch_end        (epoch_end)
  );

  logic        access_request;
  logic        access_write;
  logic [5:0]  access_register;
  logic [15:0] access_write_data;
  logic        access_acknowledge;
  logic [15:0] access_read_data;
  logic        access_no_register;

  strand_csr u_csr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_register    (access_register),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_no_register (access_no_register),
    .tag_fixed          (tag_fixed),
    .tag_lost           (tag_lost),
    .data_fixed         (data_fixed),
    .data_lost          (data_lost),
    .poisoned           (poisoned),
    .walk_started       (walk_started),
    .epoch_end          (epoch_end),
    .io_ways            (io_ways),
    .last_unread        (last_unread),
    .last_core_misses   (last_core_misses),
    .grow_threshold     (grow_threshold),
    .shrink_threshold   (shrink_threshold),
    .inject_armed       (inject_armed),
    .inject_data        (inject_data),
    .inject_bits        (inject_bits),
    .inject_words       (inject_words),
    .inject_taken       (inject_taken)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  strand_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_in_reset      (core_in_reset),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_register    (access_register),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_no_register (access_no_register)
  );

  // Assertions wait for a first reset, because a random start state
  // breaks them before the synchronized reset arrives.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen) cmd_valid != '0 |-> $onehot(cmd_valid));

endmodule
