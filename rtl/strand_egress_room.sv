// ============================================================================
// strand_egress_room.sv : egress room counter beside the issue stage
// ============================================================================
module strand_egress_room
  import strand_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] reserve_count,
  input  logic [1:0] unreserve_count,
  input  logic       departed,
  output logic [3:0] room
);

  // A push turns one reservation into one occupied message, so only the
  // reservations, their releases and the departures move the room. The
  // departure arrives a cycle after the message left, which is why the
  // egress holds one message more than the pipeline has in flight.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 4'(EGRESS_ENTRIES);
    end else begin
      room <= room - 4'(reserve_count) + 4'(unreserve_count) + 4'(departed);
    end
  end

endmodule
