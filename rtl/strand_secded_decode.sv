// ============================================================================
// strand_secded_decode.sv : Hamming SEC-DED syndrome and correction
// ============================================================================
module strand_secded_decode #(
  parameter int DATA_WIDTH  = 64,
  parameter int CHECK_WIDTH = 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected,
  output logic                   single_error,
  output logic                   double_error
);

  localparam int HAMMING_WIDTH = CHECK_WIDTH - 1;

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

  function automatic int data_position(input int data_index);
    int position;
    int index;
    position = 1;
    index = -1;
    while (index < data_index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        index = index + 1;
      end
    end
    return position;
  endfunction

  logic [HAMMING_WIDTH-1:0] syndrome;
  logic                     parity;

  always_comb begin
    for (int i = 0; i < HAMMING_WIDTH; i++) begin
      syndrome[i] = check[i] ^ (^(data & cover_mask(i)));
    end
  end

  assign parity = ^{data, check};

  // Odd overall parity means one flipped bit, at the syndrome's position
  assign single_error = parity;
  assign double_error = !parity && (syndrome != '0);

  always_comb begin
    for (int j = 0; j < DATA_WIDTH; j++) begin
      corrected[j] = data[j] ^ (parity && (syndrome == HAMMING_WIDTH'(data_position(j))));
    end
  end

endmodule
