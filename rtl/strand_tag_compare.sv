// ============================================================================
// strand_tag_compare.sv : tag match and SEC-DED check of a row
// ============================================================================
module strand_tag_compare
  import strand_pkg::*;
(
  // Bits 47:41 of every entry are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROW_BITS-1:0]        row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_BITS-1:0]        tag,
  output logic [WAYS-1:0]            hit,
  output logic [WAYS-1:0]            single_error,
  output logic [WAYS-1:0]            double_error
);

  // The match uses the stored bits as read. An entry with a single error is
  // corrected and compared again while the operation holds in decide.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [ENTRY_DATA_BITS-1:0]  stored;
    logic [ENTRY_CHECK_BITS-1:0] check;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ENTRY_DATA_BITS-1:0]  corrected;
    /* verilator lint_on UNUSEDSIGNAL */

    assign stored = row[ENTRY_BITS*w +: ENTRY_DATA_BITS];
    assign check  = row[ENTRY_BITS*w + ENTRY_DATA_BITS +: ENTRY_CHECK_BITS];
    assign hit[w] = stored[TAG_BITS-1:0] == tag && stored[TAG_BITS +: 2] != STATE_INVALID;

    strand_secded_decode #(
      .DATA_WIDTH  (ENTRY_DATA_BITS),
      .CHECK_WIDTH (ENTRY_CHECK_BITS)
    ) u_decode (
      .data         (stored),
      .check        (check),
      .corrected    (corrected),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
  end

endmodule
