// ============================================================================
// strand_io_ctrl.sv : epoch counters and I/O way count
// ============================================================================
module strand_io_ctrl
  import strand_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        unread_eviction,
  input  logic        core_miss,
  input  logic [15:0] grow_threshold,
  input  logic [15:0] shrink_threshold,
  output logic [3:0]  io_ways,
  output logic [15:0] last_unread,
  output logic [15:0] last_core_misses,
  output logic        epoch_end
);

  // One epoch is EPOCH_CLOCKS cycles, a power of two
  localparam int EPOCH_BITS = 12;

  localparam logic [3:0] WAYS_RESET = 4'd4;
  localparam logic [3:0] WAYS_MIN   = 4'd2;
  localparam logic [3:0] WAYS_MAX   = 4'd8;

  logic [EPOCH_BITS-1:0] epoch_clock;
  logic [15:0]           unread_count;
  logic [15:0]           miss_count;
  logic [15:0]           unread_total;
  logic [15:0]           miss_total;
  logic                  grow;
  logic                  shrink;

  // Epoch timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_clock <= '0;
    end else begin
      epoch_clock <= epoch_clock + 1'b1;
    end
  end

  assign epoch_end = &epoch_clock;

  // Counts including this cycle's events
  assign unread_total = unread_count + 16'(unread_eviction && (unread_count != 16'hFFFF));
  assign miss_total   = miss_count + 16'(core_miss && (miss_count != 16'hFFFF));

  // Way rule, grow first
  assign grow   = (unread_total >= grow_threshold) && (io_ways < WAYS_MAX);
  assign shrink = (miss_total >= shrink_threshold) && (io_ways > WAYS_MIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread_count     <= '0;
      miss_count       <= '0;
      last_unread      <= '0;
      last_core_misses <= '0;
      io_ways          <= WAYS_RESET;
    end else if (epoch_end) begin
      unread_count     <= '0;
      miss_count       <= '0;
      last_unread      <= unread_total;
      last_core_misses <= miss_total;
      if (grow) begin
        io_ways <= io_ways + 1'b1;
      end else if (shrink) begin
        io_ways <= io_ways - 1'b1;
      end
    end else begin
      unread_count <= unread_total;
      miss_count   <= miss_total;
    end
  end

endmodule
