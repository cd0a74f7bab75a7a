// ============================================================================
// strand_bank.sv : data bank partition with merge buffer
// ============================================================================
module strand_bank
  import strand_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cmd_valid,
  input  logic [2:0]             cmd_op,
  input  logic [1:0]             cmd_sub,
  input  logic [7:0]             cmd_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             cmd_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   cmd_clear,
  input  logic                   cmd_forward,
  input  logic [7:0]             cmd_flip_bits,
  input  logic [WORDS-1:0]       cmd_flip_words,
  input  logic [DATA_BITS-1:0]   wr_data,
  input  logic [BE_BITS-1:0]     wr_be,
  output logic                   rd_valid,
  output logic [DATA_BITS-1:0]   rd_data,
  output logic                   rd_check,
  output logic                   rd_fixed,
  output logic                   rd_err,
  output logic                   rd_poison,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0] scan_out
);

  localparam int SUBBANKS = 4;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [MERGE_ENTRIES-1:0] command_entry;
  logic [2:0]               access_op;
  logic [MERGE_ENTRIES-1:0] access_merge_select [WORDS];
  logic [1:0]               access_sub;
  logic [7:0]               access_row;
  logic [MERGE_ENTRIES-1:0] access_entry;
  logic                     access_clear;
  logic                     access_forward;
  logic [7:0]               access_flip_bits;
  logic [WORDS-1:0]         access_flip_words;
  logic [DATA_BITS-1:0]     access_data;
  logic [BE_BITS-1:0]       access_be;

  // Entry decode
  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_command_entry
    assign command_entry[e] = (MERGE_ENTRIES == 1) || (cmd_entry == 2'(e));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_op <= BANK_IDLE;
    end else if (cmd_valid) begin
      access_op <= cmd_op;
    end else begin
      access_op <= BANK_IDLE;
    end
  end

  // The merge write select heads the write encode path. It is decoded ahead
  // of the register and held once per word to keep its fanout low.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (!rst_n) begin
        access_merge_select[w] <= '0;
      end else if (cmd_valid && (cmd_op == BANK_MERGE_WRITE)) begin
        access_merge_select[w] <= command_entry;
      end else begin
        access_merge_select[w] <= '0;
      end
    end
  end

  // The input register loads every cycle. A clock gate here would need
  // cmd_valid at its enable ahead of the gate's early clock, which the
  // partition budget leaves no time for.
  always_ff @(posedge clk) begin
    access_sub        <= cmd_sub;
    access_row        <= cmd_row;
    access_entry      <= command_entry;
    access_clear      <= cmd_clear;
    access_forward    <= cmd_forward;
    access_flip_bits  <= cmd_flip_bits;
    access_flip_words <= cmd_flip_words;
    access_data       <= wr_data;
    access_be         <= wr_be;
  end

  // ==========================================================================
  // Access stage
  // ==========================================================================

  logic                         access_read;
  logic                         access_write;
  logic                         access_merge_read;
  logic                         access_merge_store;
  logic                         access_merge_write;
  logic                         access_return;
  logic                         sram_enable;
  logic                         sram_write;
  logic [DATA_BITS-1:0]         entry_data [MERGE_ENTRIES];
  logic [BE_BITS-1:0]           entry_be [MERGE_ENTRIES];
  logic [WORDS-1:0]             entry_poison [MERGE_ENTRIES];
  logic [DATA_BITS-1:0]         selected_data;
  logic [BE_BITS-1:0]           selected_be;
  logic [WORDS-1:0]             selected_poison;
  logic [DATA_BITS-1:0]         write_line;
  logic [CHECK_BITS-1:0]        write_check;

  // Command decode
  assign access_read        = (access_op == BANK_READ);
  assign access_write       = (access_op == BANK_WRITE);
  assign access_merge_read  = (access_op == BANK_MERGE_READ);
  assign access_merge_store = (access_op == BANK_MERGE_STORE);
  assign access_merge_write = (access_op == BANK_MERGE_WRITE);
  assign access_return      = (access_op == BANK_FORWARD) || (access_write && access_forward);

  assign sram_enable = access_read || access_write || access_merge_read || access_merge_write;
  assign sram_write  = access_write || access_merge_write;

  // Entry of a merge write
  always_comb begin
    selected_data   = '0;
    selected_be     = '0;
    selected_poison = '0;
    for (int w = 0; w < WORDS; w++) begin
      for (int e = 0; e < MERGE_ENTRIES; e++) begin
        if (access_merge_select[w][e]) begin
          selected_data[64*w +: 64] = selected_data[64*w +: 64] | entry_data[e][64*w +: 64];
          selected_be[8*w +: 8]     = selected_be[8*w +: 8] | entry_be[e][8*w +: 8];
          selected_poison[w]        = selected_poison[w] | entry_poison[e][w];
        end
      end
    end
  end

  // Merged line, entry bytes over the bus
  for (genvar b = 0; b < BE_BITS; b++) begin : g_merge
    assign write_line[8*b +: 8] = selected_be[b] ? selected_data[8*b +: 8] : access_data[8*b +: 8];
  end

  // Encode, poison, inject
  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    logic [7:0] code;

    strand_secded_encode #(
      .DATA_WIDTH  (64),
      .CHECK_WIDTH (8)
    ) u_encode (
      .data  (write_line[64*w +: 64]),
      .check (code)
    );

    assign write_check[8*w +: 8] = code
                                 ^ {6'b0, {2{selected_poison[w]}}}
                                 ^ ({8{access_flip_words[w]}} & access_flip_bits);
  end

  // ==========================================================================
  // Sub-banks
  // ==========================================================================

  logic [DATA_BITS-1:0]  subbank_data [SUBBANKS];
  logic [CHECK_BITS-1:0] subbank_check [SUBBANKS];

  for (genvar k = 0; k < SUBBANKS; k++) begin : g_subbank
    strand_bank_subbank u_subbank (
      .clk         (clk),
      .enable      (sram_enable && (access_sub == 2'(k))),
      .write       (sram_write),
      .address     (access_row),
      .write_data  (write_line),
      .write_check (write_check),
      .read_data   (subbank_data[k]),
      .read_check  (subbank_check[k])
    );
  end

  // ==========================================================================
  // Read stage
  // ==========================================================================

  logic [SUBBANKS-1:0]      read_select [WORDS];
  logic [MERGE_ENTRIES-1:0] read_fill;
  logic                     read_return;
  logic                     read_forward;
  logic                     forward_clk;
  logic [DATA_BITS-1:0]     forward_line;
  logic [DATA_BITS-1:0]     read_line;
  logic [CHECK_BITS-1:0]    read_code;
  logic [DATA_BITS-1:0]     corrected_line;
  logic [WORDS-1:0]         word_fixed;
  logic [WORDS-1:0]         word_error;
  logic [WORDS-1:0]         poison_mask;

  // Stage controls
  // The sub-bank select heads the read path. It is registered one-hot and
  // held once per word to keep its fanout low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fill    <= '0;
      read_return  <= 1'b0;
      read_forward <= 1'b0;
    end else begin
      read_fill    <= {MERGE_ENTRIES{access_merge_read}} & access_entry;
      read_return  <= access_read || access_return;
      read_forward <= access_return;
    end
  end

  strand_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (access_return),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      for (int k = 0; k < SUBBANKS; k++) begin
        if (!rst_n) begin
          read_select[w][k] <= 1'b0;
        end else begin
          read_select[w][k] <= (access_read || access_merge_read) && (access_sub == 2'(k));
        end
      end
    end
  end

  always_ff @(posedge forward_clk) begin
    forward_line <= access_data;
  end

  // Sub-bank multiplexer
  always_comb begin
    read_line = '0;
    read_code = '0;
    for (int w = 0; w < WORDS; w++) begin
      for (int k = 0; k < SUBBANKS; k++) begin
        if (read_select[w][k]) begin
          read_line[64*w +: 64] = read_line[64*w +: 64] | subbank_data[k][64*w +: 64];
          read_code[8*w +: 8]   = read_code[8*w +: 8] | subbank_check[k][8*w +: 8];
        end
      end
    end
  end

  // Correct
  for (genvar w = 0; w < WORDS; w++) begin : g_decode
    strand_secded_decode #(
      .DATA_WIDTH  (64),
      .CHECK_WIDTH (8)
    ) u_decode (
      .data         (read_line[64*w +: 64]),
      .check        (read_code[8*w +: 8]),
      .corrected    (corrected_line[64*w +: 64]),
      .single_error (word_fixed[w]),
      .double_error (word_error[w])
    );
  end

  // ==========================================================================
  // Merge buffer
  // ==========================================================================

  // A merge write reads its entry in its access cycle, while the fill of a
  // merge read lands at the end of its read cycle. A merge write must
  // therefore follow the merge read of its entry by two cycles or more.
  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_entry
    strand_bank_merge_entry u_entry (
      .clk        (clk),
      .scan_en    (scan_en),
      .store      ((access_merge_read || access_merge_store) && access_entry[e]),
      .fresh      (access_merge_read || access_clear),
      .store_data (access_data),
      .store_be   (access_be),
      .fill       (read_fill[e]),
      .fill_data  (corrected_line),
      .fill_error (word_error),
      .data       (entry_data[e]),
      .be         (entry_be[e]),
      .poison     (entry_poison[e])
    );
  end

  // Words that a merge read poisons if they are uncorrectable
  always_comb begin
    poison_mask = '0;
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      for (int w = 0; w < WORDS; w++) begin
        poison_mask[w] = poison_mask[w] | (read_fill[e] && !(&entry_be[e][8*w +: 8]));
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  // With no sub-bank selected the line reads as zero, a good codeword, so
  // the error flags need no qualifier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid  <= 1'b0;
      rd_check  <= 1'b0;
      rd_fixed  <= 1'b0;
      rd_err    <= 1'b0;
      rd_poison <= 1'b0;
    end else begin
      rd_valid  <= read_return;
      rd_check  <= |read_select[0];
      rd_fixed  <= |word_fixed;
      rd_err    <= |word_error;
      rd_poison <= |(word_error & poison_mask);
    end
  end

  strand_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The corrected line is zero on a forward, as no sub-bank is selected
  always_ff @(posedge output_clk) begin
    rd_data <= corrected_line | ({DATA_BITS{read_forward}} & forward_line);
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
