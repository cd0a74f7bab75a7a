// ============================================================================
// strand_miss_table.sv : outstanding read misses and their marks
// ============================================================================
module strand_miss_table
  import strand_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic [2:0]              free_count,
  output logic [1:0]              free_entry,

  input  logic                    allocate,
  input  logic [LINE_BITS-1:0]    allocate_line,
  input  logic                    allocate_io,

  input  logic                    mark,
  input  logic [LINE_BITS-1:0]    mark_line,

  input  logic                    release_valid,
  input  logic [1:0]              release_entry,

  output logic [MISS_ENTRIES-1:0] entry_marked,
  output logic [MISS_ENTRIES-1:0] entry_io
);

  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [LINE_BITS-1:0]    entry_line [MISS_ENTRIES];

  // Free entries
  always_comb begin
    free_count = '0;
    free_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        free_count = free_count + 3'd1;
        free_entry = 2'(e);
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      entry_marked <= '0;
    end else begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (mark && entry_valid[e] && entry_line[e] == mark_line) begin
          entry_marked[e] <= 1'b1;
        end
        if (release_valid && release_entry == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (allocate && free_entry == 2'(e)) begin
          entry_valid[e]  <= 1'b1;
          entry_marked[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (allocate && free_entry == 2'(e)) begin
        entry_line[e] <= allocate_line;
        entry_io[e]   <= allocate_io;
      end
    end
  end

  // Assertions wait for a first reset, because a random start state
  // breaks them before the synchronized reset arrives.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> free_count != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) release_valid |-> entry_valid[release_entry]);

endmodule
