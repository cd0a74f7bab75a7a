// ============================================================================
// strand_egress.sv : east message queue, output register and credits
// ============================================================================
module strand_egress
  import strand_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_enable,
  input  logic         scan_en,
  output logic         departed,
  input  logic         return_push,
  input  logic [47:0]  return_hdr,
  input  logic [15:0]  return_id,
  input  logic         bank_returns,
  input  logic         bank_err,
  input  logic [511:0] bank_data,
  output logic         out_valid,
  output logic [47:0]  out_hdr,
  output logic [511:0] out_data,
  output logic         out_link,
  input  logic         out_crd,
  input  logic         out_crd_link
);

  localparam int QUEUE_ENTRIES = EGRESS_QUEUE;
  localparam int CREDIT_BITS   = 5;

  localparam logic [CREDIT_BITS-1:0] CREDIT_MAX = '1;

  // ==========================================================================
  // Return stage
  // ==========================================================================

  // The header of each message is registered here, in the east column, a
  // cycle before its push, so that only the read buses arrive in the push
  // cycle itself.
  logic         push_valid;
  logic [47:0]  push_hdr;
  logic [511:0] push_data;
  logic [47:0]  return_hdr_q;
  logic [15:0]  return_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= return_push;
    end
  end

  always_ff @(posedge clk) begin
    return_hdr_q <= return_hdr;
    return_id_q  <= return_id;
  end

  // The read buses are merged by their valids and are zero when no bank
  // returns, so only the 16 bits of the identifier wait for bank_returns.
  // A select of all 512 bits would hang on a bank's valid pin.
  always_comb begin
    push_hdr              = return_hdr_q;
    push_hdr[OUT_ERR_BIT] = return_hdr_q[OUT_ERR_BIT] || bank_err;
    push_data             = bank_data | {496'b0, return_id_q & {16{!bank_returns}}};
  end

  // ==========================================================================
  // Credits and send
  // ==========================================================================

  logic                   send_ready;
  logic                   sent;
  logic                   loop_up;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   holding;
  logic                   holding_next;

  assign sent      = send_ready && out_crd_link;
  assign out_valid = sent;
  assign loop_up   = out_link && out_crd_link;

  always_comb begin
    credits_next = credits;
    if (!loop_up) begin
      credits_next = '0;
    end else if (out_crd && !sent) begin
      if (credits != CREDIT_MAX) begin
        credits_next = credits + 1'b1;
      end
    end else if (!out_crd && sent) begin
      credits_next = credits - 1'b1;
    end
  end

  // Credits beyond CREDIT_MAX are dropped, which only caps the messages in
  // flight at that number.
  // The link falls with the core reset itself, a cycle ahead of the reset
  // that this unit takes, and rises only once this unit is out of reset.
  // The send falls with the link, so that no message is presented in the
  // cycle between the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_link   <= 1'b0;
      credits    <= '0;
      send_ready <= 1'b0;
    end else begin
      out_link   <= link_enable;
      credits    <= credits_next;
      send_ready <= holding_next && (credits_next != '0) && link_enable;
    end
  end

  // ==========================================================================
  // Queue and output register
  // ==========================================================================

  // Rotating one-hot pointers, so entry enables and the head multiplexer
  // need no decoder.
  logic [QUEUE_ENTRIES-1:0] read_select;
  logic [QUEUE_ENTRIES-1:0] write_select;
  logic [QUEUE_ENTRIES-1:0] queued;
  logic                     queue_empty;
  logic                     output_free;
  logic                     bypass;
  logic                     enqueue;
  logic                     dequeue;
  logic                     output_load;
  logic [47:0]              queue_hdr  [QUEUE_ENTRIES];
  logic [511:0]             queue_data [QUEUE_ENTRIES];
  logic [47:0]              head_hdr;
  logic [511:0]             head_data;

  assign queue_empty = (queued == '0);
  assign output_free = !holding || sent;
  assign bypass      = push_valid && output_free && queue_empty;
  assign enqueue     = push_valid && !bypass;
  assign dequeue     = output_free && !queue_empty;
  assign output_load = bypass || dequeue;

  assign holding_next = output_load || (holding && !sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding      <= 1'b0;
      read_select  <= QUEUE_ENTRIES'(1);
      write_select <= QUEUE_ENTRIES'(1);
      queued       <= '0;
    end else begin
      holding <= holding_next;
      if (dequeue) begin
        read_select <= {read_select[QUEUE_ENTRIES-2:0], read_select[QUEUE_ENTRIES-1]};
      end
      if (enqueue) begin
        write_select <= {write_select[QUEUE_ENTRIES-2:0], write_select[QUEUE_ENTRIES-1]};
      end
      queued <= (queued & ~(dequeue ? read_select : '0)) | (enqueue ? write_select : '0);
    end
  end

  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic         entry_clk;
    logic [47:0]  hdr;
    logic [511:0] data;

    strand_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      hdr  <= push_hdr;
      data <= push_data;
    end

    assign queue_hdr[entry]  = hdr;
    assign queue_data[entry] = data;
  end

  always_comb begin
    head_hdr  = '0;
    head_data = '0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (read_select[i]) begin
        head_hdr  = head_hdr | queue_hdr[i];
        head_data = head_data | queue_data[i];
      end
    end
  end

  // Output register, loaded from the queue head or straight from the push
  logic output_clk;

  strand_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (queue_empty) begin
      out_hdr  <= push_hdr;
      out_data <= push_data;
    end else begin
      out_hdr  <= head_hdr;
      out_data <= head_data;
    end
  end

  // ==========================================================================
  // Departures
  // ==========================================================================

  // Sent messages are reported from a register, so the wire back to the
  // room counter beside the issue stage has a cycle of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      departed <= 1'b0;
    end else begin
      departed <= sent;
    end
  end

  // Assertions wait for a first reset, because a random start state
  // breaks them before the synchronized reset arrives.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  logic carries_line;

  assign carries_line = (return_hdr_q[2:0] == MSG_DATA) || (return_hdr_q[2:0] == MSG_WRITEBACK);

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) bank_returns |-> push_valid && carries_line);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push_valid && carries_line |-> bank_returns);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !bank_returns |-> bank_data == '0);

endmodule
