// ============================================================================
// fakeram_256x64.sv : simulation model of the fakeram_256x64 macro
// ============================================================================
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:256-1];

  // Read data is the old contents on a write cycle, and unknown after a
  // cycle without chip enable, so that no design can rely on it holding.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
