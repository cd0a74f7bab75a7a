// ============================================================================
// strand_tag_victim.sv : victim way and candidate ageing of one set
// ============================================================================
module strand_tag_victim
  import strand_pkg::*;
(
  input  logic [WAYS-1:0]          valid,
  input  logic [WAYS*AGE_BITS-1:0] ages,
  input  logic                     io,
  input  logic [3:0]               io_ways,
  input  logic [WAYS-1:0]          held,
  output logic [WAYS-1:0]          victim,
  output logic [WAYS*AGE_BITS-1:0] aged
);

  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] empty;
  logic [WAYS-1:0] at_age   [4];
  logic [1:0]      oldest;
  logic [1:0]      shift;
  logic [WAYS-1:0] choice;

  // Candidates inside or outside the I/O mask
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic in_mask;
      in_mask      = 5'(w) + 5'(io_ways) >= 5'(WAYS);
      candidate[w] = (in_mask == io) && !held[w];
    end
  end

  assign empty = candidate & ~valid;

  // Oldest candidate age
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int w = 0; w < WAYS; w++) begin
        at_age[a][w] = candidate[w] && ages[AGE_BITS*w +: AGE_BITS] == 2'(a);
      end
    end
  end

  always_comb begin
    if (|at_age[3]) begin
      oldest = 2'd3;
    end else if (|at_age[2]) begin
      oldest = 2'd2;
    end else if (|at_age[1]) begin
      oldest = 2'd1;
    end else begin
      oldest = 2'd0;
    end
  end

  assign shift = 2'd3 - oldest;

  // An invalid candidate is taken without ageing the set
  always_comb begin
    if (|empty) begin
      choice = empty;
    end else begin
      choice = at_age[oldest];
    end
  end

  // Lowest-numbered way of the choice, one-hot
  always_comb begin
    logic below;
    below = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      victim[w] = choice[w] && !below;
      below     = below || choice[w];
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (candidate[w] && !(|empty)) begin
        aged[AGE_BITS*w +: AGE_BITS] = ages[AGE_BITS*w +: AGE_BITS] + shift;
      end else begin
        aged[AGE_BITS*w +: AGE_BITS] = ages[AGE_BITS*w +: AGE_BITS];
      end
    end
  end

endmodule
