// ============================================================================
// strand_csr.sv : core-domain registers behind the ring handshake
// ============================================================================
module strand_csr
  import strand_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [5:0]  access_register,
  input  logic [15:0] access_write_data,
  output logic        access_acknowledge,
  output logic [15:0] access_read_data,
  output logic        access_no_register,
  input  logic        tag_fixed,
  input  logic        tag_lost,
  input  logic        data_fixed,
  input  logic        data_lost,
  input  logic        poisoned,
  input  logic        walk_started,
  input  logic        epoch_end,
  input  logic [3:0]  io_ways,
  input  logic [15:0] last_unread,
  input  logic [15:0] last_core_misses,
  output logic [15:0] grow_threshold,
  output logic [15:0] shrink_threshold,
  output logic        inject_armed,
  output logic        inject_data,
  output logic [7:0]  inject_bits,
  output logic [7:0]  inject_words,
  input  logic        inject_taken
);

  localparam logic [15:0] GROW_RESET   = 16'd16;
  localparam logic [15:0] SHRINK_RESET = 16'd64;

  localparam int COUNTERS = 7;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic        request_sync;
  logic        capture;
  logic        perform;
  logic        held_write;
  logic [5:0]  held_register;
  logic [15:0] held_write_data;

  // The request synchronizer and the acknowledge run through a core reset,
  // so an acknowledge already raised stays high until the ring drops its
  // request and then returns what was read. The reset only stops new
  // accesses.
  strand_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (access_request),
    .sync_out (request_sync)
  );

  assign capture = request_sync && !access_acknowledge && !perform;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perform <= 1'b0;
    end else begin
      perform <= capture;
    end
  end

  always_ff @(posedge clk) begin
    access_acknowledge <= perform || (access_acknowledge && request_sync);
  end

  // The ring node holds these while its request is high, so they are
  // sampled once, on the cycle after the synchronized request rises.
  always_ff @(posedge clk) begin
    if (capture) begin
      held_write      <= access_write;
      held_register   <= access_register;
      held_write_data <= access_write_data;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic              write_grow;
  logic              write_shrink;
  logic              write_inject;
  logic              write_inject_words;
  logic [15:0]       grow_next;
  logic [15:0]       shrink_next;
  logic              inject_armed_next;
  logic              inject_data_next;
  logic [7:0]        inject_bits_next;
  logic [7:0]        inject_words_next;
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_write;
  logic [15:0]       counter       [COUNTERS];
  logic [15:0]       counter_next  [COUNTERS];

  assign write_grow         = perform && held_write && (held_register == REG_IO_GROW);
  assign write_shrink       = perform && held_write && (held_register == REG_IO_SHRINK);
  assign write_inject       = perform && held_write && (held_register == REG_INJECT);
  assign write_inject_words = perform && held_write && (held_register == REG_INJECT_WORDS);

  // Settings
  assign grow_next         = write_grow ? held_write_data : grow_threshold;
  assign shrink_next       = write_shrink ? held_write_data : shrink_threshold;
  assign inject_data_next  = write_inject ? held_write_data[14] : inject_data;
  assign inject_bits_next  = write_inject ? held_write_data[7:0] : inject_bits;
  assign inject_words_next = write_inject_words ? held_write_data[7:0] : inject_words;

  always_comb begin
    if (write_inject) begin
      inject_armed_next = held_write_data[15];
    end else if (inject_taken) begin
      inject_armed_next = 1'b0;
    end else begin
      inject_armed_next = inject_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grow_threshold   <= GROW_RESET;
      shrink_threshold <= SHRINK_RESET;
      inject_armed     <= 1'b0;
      inject_data      <= 1'b0;
      inject_bits      <= '0;
      inject_words     <= '0;
    end else begin
      grow_threshold   <= grow_next;
      shrink_threshold <= shrink_next;
      inject_armed     <= inject_armed_next;
      inject_data      <= inject_data_next;
      inject_bits      <= inject_bits_next;
      inject_words     <= inject_words_next;
    end
  end

  // Event counters, in address order from TAG_FIXED
  assign counter_event[0] = tag_fixed;
  assign counter_event[1] = tag_lost;
  assign counter_event[2] = data_fixed;
  assign counter_event[3] = data_lost;
  assign counter_event[4] = poisoned;
  assign counter_event[5] = walk_started;
  assign counter_event[6] = epoch_end;

  assign counter_write[0] = perform && held_write && (held_register == REG_TAG_FIXED);
  assign counter_write[1] = perform && held_write && (held_register == REG_TAG_LOST);
  assign counter_write[2] = perform && held_write && (held_register == REG_DATA_FIXED);
  assign counter_write[3] = perform && held_write && (held_register == REG_DATA_LOST);
  assign counter_write[4] = perform && held_write && (held_register == REG_POISONED);
  assign counter_write[5] = perform && held_write && (held_register == REG_WALKS);
  assign counter_write[6] = perform && held_write && (held_register == REG_EPOCHS);

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_comb begin
      if (counter_write[i]) begin
        counter_next[i] = '0;
      end else if (counter_event[i] && (counter[i] != 16'hFFFF)) begin
        counter_next[i] = counter[i] + 1'b1;
      end else begin
        counter_next[i] = counter[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter_next[i];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // The value returned is the register after the access, so a write reads
  // back what was stored and a counter write reads back 0.
  logic [15:0] read_value;
  logic        no_register;

  always_comb begin
    read_value  = '0;
    no_register = 1'b0;
    case (held_register)
      REG_IO_WAYS:      read_value = {12'd0, io_ways};
      REG_IO_GROW:      read_value = grow_next;
      REG_IO_SHRINK:    read_value = shrink_next;
      REG_INJECT:       read_value = {inject_armed_next, inject_data_next, 6'd0, inject_bits_next};
      REG_INJECT_WORDS: read_value = {8'd0, inject_words_next};
      REG_TAG_FIXED:    read_value = counter_next[0];
      REG_TAG_LOST:     read_value = counter_next[1];
      REG_DATA_FIXED:   read_value = counter_next[2];
      REG_DATA_LOST:    read_value = counter_next[3];
      REG_POISONED:     read_value = counter_next[4];
      REG_WALKS:        read_value = counter_next[5];
      REG_IO_UNREAD:    read_value = last_unread;
      REG_CORE_MISSES:  read_value = last_core_misses;
      REG_EPOCHS:       read_value = counter_next[6];
      default:          no_register = 1'b1;
    endcase
  end

  // Not reset, for the same reason as the acknowledge
  always_ff @(posedge clk) begin
    if (perform) begin
      access_read_data   <= read_value;
      access_no_register <= no_register;
    end
  end

endmodule
