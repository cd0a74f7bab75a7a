// ============================================================================
// strand_ingress_order.sv : arrival-order queue of buffer indexes
// ============================================================================
module strand_ingress_order #(
  parameter int ENTRIES    = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head_index
);

  // Place 0 is the head, so the head index comes straight from a flop.
  // A pop moves every place down by one.
  logic                  occupied       [ENTRIES];
  logic [INDEX_BITS-1:0] index          [ENTRIES];
  logic                  shifted_valid  [ENTRIES];
  logic [INDEX_BITS-1:0] shifted_index  [ENTRIES];
  logic                  write_here     [ENTRIES];

  for (genvar place = 0; place < ENTRIES; place++) begin : g_place
    if (place == ENTRIES - 1) begin : g_last
      assign shifted_valid[place] = pop ? 1'b0 : occupied[place];
      assign shifted_index[place] = index[place];
    end else begin : g_inner
      assign shifted_valid[place] = pop ? occupied[place + 1] : occupied[place];
      assign shifted_index[place] = pop ? index[place + 1] : index[place];
    end

    if (place == 0) begin : g_first
      assign write_here[place] = push && !shifted_valid[place];
    end else begin : g_rest
      assign write_here[place] = push && !shifted_valid[place] && shifted_valid[place - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[place] <= 1'b0;
      end else begin
        occupied[place] <= shifted_valid[place] || write_here[place];
      end
    end

    always_ff @(posedge clk) begin
      index[place] <= write_here[place] ? push_index : shifted_index[place];
    end
  end

  assign head_valid = occupied[0];
  assign head_index = index[0];

endmodule
