// ============================================================================
// strand_bank_scan_tb.sv : scan shift through the placed bank netlist
// ============================================================================
`timescale 1ns / 1ps

module strand_bank_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_PERIOD   = 0.889;
  localparam int  CHAINS       = 4;
  localparam int  SHIFT_CYCLES = 2000;

  // ==========================================================================
  // Bank
  // ==========================================================================

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              rd_check;
  logic              rd_err;
  logic              rd_fixed;
  logic              rd_poison;
  logic              rd_valid;
  logic [511:0]      rd_data;

  always #(CLK_PERIOD / 2.0) clk = !clk;

  strand_bank dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (1'b0),
    .cmd_clear      (1'b0),
    .cmd_forward    (1'b0),
    .cmd_entry      (2'b0),
    .cmd_flip_bits  (8'b0),
    .cmd_flip_words (8'b0),
    .cmd_op         (3'b0),
    .cmd_row        (8'b0),
    .cmd_sub        (2'b0),
    .wr_be          (64'b0),
    .wr_data        (512'b0),
    .rd_check       (rd_check),
    .rd_err         (rd_err),
    .rd_fixed       (rd_fixed),
    .rd_poison      (rd_poison),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", c), length[c]) || length[c] < 1) begin
        $fatal(1, "FAIL: no length for chain %0d (+chain%0d=N)", c, c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    if (SHIFT_CYCLES < 2 * longest) begin
      $fatal(1, "FAIL: %0d shift cycles cover less than twice the longest chain (%0d)", SHIFT_CYCLES, longest);
    end
  end

  // ==========================================================================
  // Pattern and compare
  // ==========================================================================

  // Every SDFH flop has only QN, so each stage inverts and the chain as a
  // whole inverts when its length is odd.
  logic [31:0]       lfsr [CHAINS];
  logic [CHAINS-1:0] sent [SHIFT_CYCLES + 1];
  int                cycle;
  int                checked [CHAINS];
  int                failures;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (c + 1));
    end
  end

  // The clock rises once before the first falling edge, so a bit driven at
  // count j shows on scan_out at count j + length - 1.
  always @(negedge clk) begin
    if (cycle > 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          logic expected;
          expected = sent[cycle - length[c] + 1][c] ^ length[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            failures++;
            if (failures <= 10) begin
              $error("cycle %0d: scan_out[%0d] is %b, expected %b", cycle, c, scan_out[c], expected);
            end
          end
        end
      end
    end

    if (cycle == SHIFT_CYCLES) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (checked[c] == 0) begin
          $fatal(1, "FAIL: chain %0d was never compared", c);
        end
      end
      if (failures != 0) begin
        $fatal(1, "FAIL: %0d mismatched or unknown scan_out bits", failures);
      end
      $display("PASS: chains of %0d %0d %0d %0d flops, %0d %0d %0d %0d bits compared",
               length[0], length[1], length[2], length[3], checked[0], checked[1], checked[2], checked[3]);
      $finish;
    end

    cycle++;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c]    = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      scan_in[c] = lfsr[c][0];
    end
    sent[cycle] = scan_in;
  end

endmodule
