// ============================================================================
// strand_slice_scan_tb.sv : scan shift through the placed slice netlist
// ============================================================================
`timescale 1ns / 1ps

module strand_slice_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD      = 0.889;
  localparam real RING_CLK_PERIOD = 5.0;
  localparam int  CHAINS          = 21;
  localparam int  RING_CHAIN      = 20;
  localparam int  MAX_CYCLES      = 12000;

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;
  logic              in_crd_req;
  logic              in_crd_fill;
  logic              in_crd_link;
  logic              out_valid;
  logic [47:0]       out_hdr;
  logic [511:0]      out_data;
  logic              out_link;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;

  always #(CLK_PERIOD / 2.0) clk = !clk;
  always #(RING_CLK_PERIOD / 2.0) ring_clk = !ring_clk;

  strand_slice dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_hdr         (96'b0),
    .in_data        (512'b0),
    .in_be          (64'b0),
    .in_link        (1'b0),
    .in_crd_req     (in_crd_req),
    .in_crd_fill    (in_crd_fill),
    .in_crd_link    (in_crd_link),
    .out_valid      (out_valid),
    .out_hdr        (out_hdr),
    .out_data       (out_data),
    .out_link       (out_link),
    .out_crd        (1'b0),
    .out_crd_link   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int cycles [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "FAIL: no length for chain %0d (+chain%0d=N)", c, c);
      end
      cycles[c] = 2 * length[c] + 64;
      if (cycles[c] > MAX_CYCLES) begin
        $fatal(1, "FAIL: chain %0d of %0d flops needs more than %0d cycles", c, length[c], MAX_CYCLES);
      end
    end
  end

  // ==========================================================================
  // Pattern and compare
  // ==========================================================================

  // Every SDFH flop has only QN, so a chain of odd length inverts. A bit
  // driven at count j shows on scan_out at count j + length - 1, because
  // each clock rises once before its first falling edge.
  int      checked [CHAINS];
  int      failures [CHAINS];
  bit      done [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire        chain_clock = (c == RING_CHAIN) ? ring_clk : clk;
    logic [31:0] lfsr = 32'h1ace_b00c ^ (32'h9e37_79b9 * (c + 1));
    logic        sent [MAX_CYCLES + 1];
    int          cycle = 0;

    always @(negedge chain_clock) begin
      if (!done[c]) begin
        if (cycle > 0 && cycle >= length[c]) begin
          logic expected;
          expected = sent[cycle - length[c] + 1] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            failures[c]++;
            if (failures[c] <= 5) begin
              $error("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, c, scan_out[c], expected);
            end
          end
        end

        if (cycle == cycles[c]) begin
          done[c] = 1'b1;
        end else begin
          cycle++;
          lfsr       = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          scan_in[c] = lfsr[0];
          sent[cycle] = lfsr[0];
        end
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  initial begin
    int total;
    wait (done.and());
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d: %5d flops, %5d bits compared, %0d mismatched", c, length[c], checked[c], failures[c]);
      if (checked[c] != length[c] + 65) begin
        $fatal(1, "FAIL: chain %0d compared %0d bits, not %0d", c, checked[c], length[c] + 65);
      end
      total += failures[c];
    end
    if (total != 0) begin
      $fatal(1, "FAIL: %0d mismatched or unknown scan_out bits", total);
    end
    $display("PASS: %0d chains flushed, every bit of scan_out as shifted in", CHAINS);
    $finish;
  end

endmodule
