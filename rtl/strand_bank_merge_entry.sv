// ============================================================================
// strand_bank_merge_entry.sv : one merge buffer entry
// ============================================================================
module strand_bank_merge_entry
  import strand_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 store,
  input  logic                 fresh,
  input  logic [DATA_BITS-1:0] store_data,
  input  logic [BE_BITS-1:0]   store_be,
  input  logic                 fill,
  input  logic [DATA_BITS-1:0] fill_data,
  input  logic [WORDS-1:0]     fill_error,
  output logic [DATA_BITS-1:0] data,
  output logic [BE_BITS-1:0]   be,
  output logic [WORDS-1:0]     poison
);

  logic                 entry_clk;
  logic [BE_BITS-1:0]   take_store;
  logic [BE_BITS-1:0]   take_fill;
  logic [DATA_BITS-1:0] kept_data;
  logic [WORDS-1:0]     word_enabled;
  logic [WORDS-1:0]     fill_poison;

  strand_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (store | fill),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Byte sources
  // A store and a fill can land together, and the store is the later
  // command, so its bytes take priority.
  assign take_store = {BE_BITS{store}} & store_be;
  assign take_fill  = {BE_BITS{fill}} & ~be & ~take_store;

  // Uncorrectable words the entry does not wholly cover
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign word_enabled[w] = &be[8*w +: 8];
  end

  assign fill_poison = fill_error & ~word_enabled;

  // Bytes
  // The corrected line arrives late, so it meets the other sources in the
  // last multiplexer before the flops.
  for (genvar b = 0; b < BE_BITS; b++) begin : g_byte
    assign kept_data[8*b +: 8] = take_store[b] ? store_data[8*b +: 8] : data[8*b +: 8];
  end

  always_ff @(posedge entry_clk) begin
    for (int b = 0; b < BE_BITS; b++) begin
      if (take_fill[b]) begin
        data[8*b +: 8] <= fill_data[8*b +: 8];
      end else begin
        data[8*b +: 8] <= kept_data[8*b +: 8];
      end
    end
  end

  // Byte enables and poison
  // The clock runs only for a store or a fill, so the last branch is a
  // store that adds to the entry.
  always_ff @(posedge entry_clk) begin
    if (store && fresh) begin
      be     <= store_be;
      poison <= '0;
    end else if (fill) begin
      be     <= '1;
      poison <= fill_poison;
    end else begin
      be     <= be | store_be;
    end
  end

endmodule
