// ============================================================================
// strand_slice_xcheck_tb.sv : unknown control outputs after reset
// ============================================================================
`timescale 1ns / 1ps

module strand_slice_xcheck_tb;

  import strand_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD      = 0.889;
  localparam real RING_PERIOD     = 5.0;
  localparam int  CORE_RESET      = 24;
  localparam int  RING_RESET      = 4;
  localparam int  CHECKED_CYCLES  = 600;

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic                    clk = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ring_rst_n = 1'b0;
  logic                    in_link = 1'b0;
  logic                    out_crd_link = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    in_crd_req;
  logic                    in_crd_fill;
  logic                    in_crd_link;
  logic                    out_valid;
  logic [OUT_HDR_BITS-1:0] out_hdr;
  logic [DATA_BITS-1:0]    out_data;
  logic                    out_link;
  logic                    ring_out_valid;
  logic [15:0]             ring_out_data;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(RING_PERIOD / 2.0) ring_clk = !ring_clk;

  strand_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_hdr         ('0),
    .in_data        ('0),
    .in_be          ('0),
    .in_link        (in_link),
    .in_crd_req     (in_crd_req),
    .in_crd_fill    (in_crd_fill),
    .in_crd_link    (in_crd_link),
    .out_valid      (out_valid),
    .out_hdr        (out_hdr),
    .out_data       (out_data),
    .out_link       (out_link),
    .out_crd        (1'b0),
    .out_crd_link   (out_crd_link),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n        = 1'b1;
    in_link      = 1'b1;
    out_crd_link = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (RING_RESET) @(posedge ring_clk);
    #(RING_PERIOD / 4.0);
    ring_rst_n   = 1'b1;
    ring_checked = 1'b1;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int core_cycles;
  int ring_cycles;
  int failures;

  // Outputs are sampled half a cycle after the edge that launches them.
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycles++;
      if ($isunknown({in_crd_req, in_crd_fill, in_crd_link, out_valid, out_link})) begin
        failures++;
        $error("core cycle %0d: unknown control output in_crd_req=%b in_crd_fill=%b in_crd_link=%b out_valid=%b out_link=%b",
               core_cycles, in_crd_req, in_crd_fill, in_crd_link, out_valid, out_link);
      end
      if (out_valid === 1'b1 && $isunknown({out_hdr, out_data})) begin
        failures++;
        $error("core cycle %0d: out_valid with unknown out_hdr or out_data", core_cycles);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) begin
        failures++;
        $error("ring cycle %0d: ring_out_valid unknown", ring_cycles);
      end
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        failures++;
        $error("ring cycle %0d: ring_out_valid with unknown ring_out_data", ring_cycles);
      end
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    wait (core_checked && ring_checked);
    wait (core_cycles == CHECKED_CYCLES);
    if (ring_cycles == 0) begin
      $fatal(1, "FAIL: no ring cycle was checked");
    end
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d unknown outputs in %0d core and %0d ring cycles", failures, core_cycles, ring_cycles);
    end
    $display("PASS: control outputs known for %0d core and %0d ring cycles after reset", core_cycles, ring_cycles);
    $finish;
  end

endmodule
