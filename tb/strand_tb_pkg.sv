// ============================================================================
// strand_tb_pkg.sv : testbench constants, headers and random source
// ============================================================================
`timescale 1ns / 1ps

package strand_tb_pkg;

  import strand_model::*;

  // --------------------------------------------------------------------------
  // Interface constants
  // --------------------------------------------------------------------------
  localparam int OP_READ         = 1;
  localparam int OP_WRITE        = 2;
  localparam int OP_PARTIAL      = 3;
  localparam int OP_FILL         = 4;

  localparam int OUT_READ_DATA   = 1;
  localparam int OUT_MISS        = 2;
  localparam int OUT_OWNERSHIP   = 3;
  localparam int OUT_WRITEBACK   = 4;

  localparam int REQUEST_SLOTS   = 8;
  localparam int FILL_SLOTS      = 12;
  localparam int MISS_ENTRIES    = 4;
  localparam int WALK_CYCLES     = 256;
  localparam int EPOCH_CYCLES    = 4096;
  localparam int HIT_LATENCY     = 8;
  localparam int EGRESS_CREDITS  = 31;

  // Targets of the specification
  localparam int TARGET_READ_HIT_LINES_PER_KCLK  = 1000;
  localparam int TARGET_DMA_WRITE_LINES_PER_KCLK = 500;
  localparam int TARGET_READ_HIT_LATENCY_CLK     = 8;

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------
  function automatic line_t make_line(logic [29:0] tag, logic [7:0] set);
    return {tag, set};
  endfunction

  function automatic logic [7:0] set_of(line_t line);
    return line[7:0];
  endfunction

  function automatic logic [1:0] bank_of(line_t line);
    return line[1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Headers
  // --------------------------------------------------------------------------
  function automatic logic [95:0] ingress_header(int opcode, bit io, line_t line, logic [15:0] id,
                                                 logic [5:0] tag, logic [5:0] offset);
    logic [95:0] header;
    header = '0;
    header[3:0] = opcode[3:0];
    header[4] = io;
    header[51:8] = {line, offset};
    header[67:52] = id;
    header[73:68] = tag;
    return header;
  endfunction

  // Bits 7:5 and 95:74 are ignored by the slice
  function automatic logic [95:0] with_spare_bits(logic [95:0] header, logic [63:0] noise);
    header[7:5] = noise[2:0];
    header[95:74] = noise[24:3];
    return header;
  endfunction

  function automatic logic [15:0] ring_header(int hop, bit write, bit response, int address, int status);
    logic [15:0] header;
    header[15:10] = hop[5:0];
    header[9] = write;
    header[8] = response;
    header[7:2] = address[5:0];
    header[1:0] = status[1:0];
    return header;
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------
  // The bench draws from its own generator so that a run repeats exactly
  // whatever the simulator does to $urandom.
  class strand_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return mix64(state);
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      logic [63:0] draw;
      draw = next();
      return low + int'(draw[31:0] % (high - low + 1));
    endfunction

    // True with a chance of percent in 100
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function data_t line_data();
      data_t value;
      for (int word = 0; word < 8; word++)
        value[64*word +: 64] = next();
      return value;
    endfunction

    // Enables that are neither empty nor full
    function enable_t part_enables();
      enable_t enables;
      case (range(0, 3))
        0: enables = next();
        1: for (int word = 0; word < 8; word++)
             enables[8*word +: 8] = chance(50) ? 8'hFF : 8'h00;
        2: begin
          enables = '0;
          enables[range(0, 63)] = 1'b1;
        end
        default: enables = next() & next();
      endcase
      if (enables == '0)
        enables[range(0, 63)] = 1'b1;
      if (enables == '1)
        enables[range(0, 63)] = 1'b0;
      return enables;
    endfunction
  endclass

endpackage
