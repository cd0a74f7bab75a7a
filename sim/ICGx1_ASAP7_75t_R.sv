// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the kit's clock gate
// ============================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // Transparent while the clock is low, so the enable is held through the
  // high phase and the gated clock has no glitch
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
