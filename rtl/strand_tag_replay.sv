// ============================================================================
// strand_tag_replay.sv : ordered replay queue of request-buffer entries
// ============================================================================
module strand_tag_replay
  import strand_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [2:0]             push_index,
  input  logic                   pop,
  input  logic [3:0]             entry_opcode [REQ_ENTRIES],
  input  logic [LINE_BITS-1:0]   entry_line   [REQ_ENTRIES],
  output logic                   head_valid,
  output logic [2:0]             head_index,
  output logic [3:0]             head_opcode,
  output logic [LINE_BITS-1:0]   head_line,
  output logic [REQ_ENTRIES-1:0] member
);

  logic [2:0] slot_index [REQ_ENTRIES];
  logic [3:0] count;
  logic [3:0] count_after_pop;

  assign head_valid      = count != '0;
  assign head_index      = slot_index[0];
  assign count_after_pop = count - 4'(pop);

  // The head's opcode and line are kept in registers of their own, to spare
  // the issue checks the buffer multiplexer.
  logic [2:0] next_head;

  assign next_head = (count_after_pop == '0) ? push_index : (pop ? slot_index[1] : slot_index[0]);

  always_ff @(posedge clk) begin
    head_opcode <= entry_opcode[next_head];
    head_line   <= entry_line[next_head];
  end

  // Shift towards the head on a pop, append behind the last entry
  always_ff @(posedge clk) begin
    for (int s = 0; s < REQ_ENTRIES; s++) begin
      if (push && count_after_pop == 4'(s)) begin
        slot_index[s] <= push_index;
      end else if (pop && s < REQ_ENTRIES - 1) begin
        slot_index[s] <= slot_index[s + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count  <= '0;
      member <= '0;
    end else begin
      count <= count_after_pop + 4'(push);
      for (int i = 0; i < REQ_ENTRIES; i++) begin
        if (pop && head_index == 3'(i)) begin
          member[i] <= 1'b0;
        end
        if (push && push_index == 3'(i)) begin
          member[i] <= 1'b1;
        end
      end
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
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> count_after_pop < 4'(REQ_ENTRIES));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> !member[push_index]);

endmodule
