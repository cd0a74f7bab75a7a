// ============================================================================
// strand_merge_table.sv : partial-write merge entries of the four banks
// ============================================================================
module strand_merge_table
  import strand_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Issue queries, one per candidate request
  input  logic [LINE_BITS-1:0] query_line    [2],
  output logic                 query_match   [2],
  output logic                 query_waiting [2],
  output logic [1:0]           query_entry   [2],
  output logic                 query_room    [2],
  output logic [1:0]           query_free    [2],

  // Allocation by a partial write at issue
  input  logic                 allocate,
  input  logic [LINE_BITS-1:0] allocate_line,
  input  logic                 allocate_io,
  input  logic [1:0]           allocate_entry,

  // Outcome of the lookup at decide
  input  logic                 resolve,
  input  logic [1:0]           resolve_bank,
  input  logic [1:0]           resolve_entry,
  input  logic                 resolve_held,
  input  logic [3:0]           resolve_way,

  // Merged write dispatched
  input  logic                 free_valid,
  input  logic [1:0]           free_bank,
  input  logic [1:0]           free_entry,

  // Held way of a set
  input  logic [SET_BITS-1:0]  held_set,
  output logic                 held_valid,
  output logic [3:0]           held_way,
  output logic [1:0]           held_entry,

  // Requester of a fill for ownership
  input  logic [1:0]           owner_bank,
  input  logic [1:0]           owner_entry,
  output logic                 owner_io
);

  localparam int ENTRIES = BANKS * MERGE_ENTRIES;

  // An entry is pending from its allocation until its partial write decides,
  // then either held (hit, way kept) or waiting (miss, read for ownership out).
  logic [ENTRIES-1:0]   entry_valid;
  logic [ENTRIES-1:0]   entry_held;
  logic [ENTRIES-1:0]   entry_waiting;
  logic [LINE_BITS-1:0] entry_line [ENTRIES];
  logic [ENTRIES-1:0]   entry_io;
  logic [3:0]           entry_way  [ENTRIES];

  function automatic int slot(input logic [1:0] bank, input logic [1:0] entry);
    return int'(bank) * MERGE_ENTRIES + int'(entry);
  endfunction

  // Candidate queries
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic       set_taken;
      logic       has_free;
      logic [1:0] bank;
      bank          = query_line[q][1:0];
      query_match[q]   = 1'b0;
      query_waiting[q] = 1'b0;
      query_entry[q]   = '0;
      query_free[q]    = '0;
      set_taken     = 1'b0;
      has_free      = 1'b0;
      for (int e = MERGE_ENTRIES - 1; e >= 0; e--) begin
        if (entry_valid[slot(bank, 2'(e))] && entry_line[slot(bank, 2'(e))] == query_line[q]) begin
          query_match[q]   = 1'b1;
          query_waiting[q] = entry_waiting[slot(bank, 2'(e))];
          query_entry[q]   = 2'(e);
        end
        if (entry_valid[slot(bank, 2'(e))] && entry_line[slot(bank, 2'(e))][SET_BITS-1:0] == query_line[q][SET_BITS-1:0]) begin
          set_taken = 1'b1;
        end
        if (!entry_valid[slot(bank, 2'(e))]) begin
          has_free      = 1'b1;
          query_free[q] = 2'(e);
        end
      end
      query_room[q] = has_free && !set_taken;
    end
  end

  // Held way of a set
  always_comb begin
    held_valid = 1'b0;
    held_way   = '0;
    held_entry = '0;
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      if (entry_valid[slot(held_set[1:0], 2'(e))] && entry_held[slot(held_set[1:0], 2'(e))]
          && entry_line[slot(held_set[1:0], 2'(e))][SET_BITS-1:0] == held_set) begin
        held_valid = 1'b1;
        held_way   = entry_way[slot(held_set[1:0], 2'(e))];
        held_entry = 2'(e);
      end
    end
  end

  assign owner_io = entry_io[slot(owner_bank, owner_entry)];

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_held    <= '0;
      entry_waiting <= '0;
    end else begin
      if (free_valid) begin
        entry_valid[slot(free_bank, free_entry)] <= 1'b0;
      end
      if (resolve) begin
        entry_held[slot(resolve_bank, resolve_entry)]    <= resolve_held;
        entry_waiting[slot(resolve_bank, resolve_entry)] <= !resolve_held;
      end
      if (allocate) begin
        entry_valid[slot(allocate_line[1:0], allocate_entry)]   <= 1'b1;
        entry_held[slot(allocate_line[1:0], allocate_entry)]    <= 1'b0;
        entry_waiting[slot(allocate_line[1:0], allocate_entry)] <= 1'b0;
      end
    end
  end

  // Entry numbers stay below MERGE_ENTRIES, so no slot past the table is
  // ever written. The writes still check it, because tools differ on a
  // write past the end of an array.
  always_ff @(posedge clk) begin
    if (allocate && slot(allocate_line[1:0], allocate_entry) < ENTRIES) begin
      entry_line[slot(allocate_line[1:0], allocate_entry)] <= allocate_line;
      entry_io[slot(allocate_line[1:0], allocate_entry)]   <= allocate_io;
    end
    if (resolve && slot(resolve_bank, resolve_entry) < ENTRIES) begin
      entry_way[slot(resolve_bank, resolve_entry)] <= resolve_way;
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
  for (genvar a = 0; a < ENTRIES; a++) begin : g_check
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
        entry_valid[a] && entry_valid[b] |-> entry_line[a][SET_BITS-1:0] != entry_line[b][SET_BITS-1:0]);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) allocate |-> !entry_valid[slot(allocate_line[1:0], allocate_entry)]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_valid |-> entry_valid[slot(free_bank, free_entry)]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) resolve |-> entry_valid[slot(resolve_bank, resolve_entry)]);

endmodule
