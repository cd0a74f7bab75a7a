// ============================================================================
// strand_reset_sync.sv : reset synchronizer, synchronous release
// ============================================================================
module strand_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic reset_meta;
  logic reset_last;

  // The kit's scan flops have no asynchronous reset, so the raw reset is
  // sampled like data and the first stage may go metastable on assertion
  // as well as on release.
  always_ff @(posedge clk) begin
    reset_meta <= rst_in_n;
    reset_last <= reset_meta;
  end

  assign rst_out_n = reset_last;

endmodule
