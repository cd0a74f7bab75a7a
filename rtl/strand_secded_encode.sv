// ============================================================================
// strand_secded_encode.sv : Hamming SEC-DED check-bit generator
// ============================================================================
module strand_secded_encode #(
  parameter int DATA_WIDTH  = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;

  // Codeword position of each data bit, skipping the powers of two
  function automatic logic [DATA_WIDTH-1:0] cover_mask(input int check_index);
    logic [DATA_WIDTH-1:0] mask;
    int position;
    int index;
    mask = '0;
    position = 1;
    index = 0;
    while (index < DATA_WIDTH) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ((position >> check_index) & 1) == 1;
        index = index + 1;
      end
      position = position + 1;
    end
    return mask;
  endfunction

  // Data bits whose position has an even number of ones, which the
  // overall parity sees an odd number of times
  function automatic logic [DATA_WIDTH-1:0] parity_mask();
    logic [DATA_WIDTH-1:0] mask;
    int position;
    int index;
    mask = '0;
    position = 1;
    index = 0;
    while (index < DATA_WIDTH) begin
      if ((position & (position - 1)) != 0) begin
        mask[index] = ($countones(position) % 2) == 0;
        index = index + 1;
      end
      position = position + 1;
    end
    return mask;
  endfunction

  logic [HAMMING_WIDTH-1:0] hamming;
  logic                     overall;

  always_comb begin
    for (int i = 0; i < HAMMING_WIDTH; i++) begin
      hamming[i] = ^(data & cover_mask(i));
    end
  end

  // Overall parity taken straight from the data, three levels shallower
  // than a parity over the data and the Hamming bits
  assign overall = ^(data & parity_mask());

  assign check = {overall, hamming};

endmodule
