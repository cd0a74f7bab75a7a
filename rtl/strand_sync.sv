// ============================================================================
// strand_sync.sv : two-flop synchronizer for a level signal
// ============================================================================
module strand_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic sync_meta;
  logic sync_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_last <= RESET_VALUE;
    end else begin
      sync_meta <= async_in;
      sync_last <= sync_meta;
    end
  end

  assign sync_out = sync_last;

endmodule
