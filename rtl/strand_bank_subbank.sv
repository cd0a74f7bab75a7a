// ============================================================================
// strand_bank_subbank.sv : four data SRAMs and one check SRAM
// ============================================================================
module strand_bank_subbank
  import strand_pkg::*;
(
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  write,
  input  logic [7:0]            address,
  input  logic [DATA_BITS-1:0]  write_data,
  input  logic [CHECK_BITS-1:0] write_check,
  output logic [DATA_BITS-1:0]  read_data,
  output logic [CHECK_BITS-1:0] read_check
);

  // Data words 2k and 2k+1
  for (genvar k = 0; k < DATA_BITS / 128; k++) begin : g_data
    strand_data_ram u_data_ram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[128*k +: 128]),
      .read_data  (read_data[128*k +: 128])
    );
  end

  // Check bytes of all eight words
  strand_check_ram u_check_ram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_check),
    .read_data  (read_check)
  );

endmodule
