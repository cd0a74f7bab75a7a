// ============================================================================
// strand_model.sv : reference model of the slice's visible behaviour
// ============================================================================
`timescale 1ns / 1ps

package strand_model;

  typedef logic [37:0]  line_t;
  typedef logic [511:0] data_t;
  typedef logic [63:0]  enable_t;

  // One value of a line. Words in lost must read back with err set, and
  // words in unknown hold data that memory returned after an err writeback.
  typedef struct packed {
    data_t      data;
    logic [7:0] lost;
    logic [7:0] unknown;
  } version_t;

  // --------------------------------------------------------------------------
  // Data helpers
  // --------------------------------------------------------------------------
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic data_t memory_seed(line_t line);
    data_t value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = mix64({23'h5A17, line, word[2:0]});
    return value;
  endfunction

  function automatic data_t merge_bytes(data_t old_value, data_t new_value, enable_t enables);
    data_t value;
    for (int b = 0; b < 64; b++)
      value[8*b +: 8] = enables[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return value;
  endfunction

  function automatic logic [7:0] whole_words(enable_t enables);
    logic [7:0] words;
    for (int word = 0; word < 8; word++)
      words[word] = &enables[8*word +: 8];
    return words;
  endfunction

  function automatic logic [7:0] differing_words(data_t a, data_t b);
    logic [7:0] words;
    for (int word = 0; word < 8; word++)
      words[word] = a[64*word +: 64] != b[64*word +: 64];
    return words;
  endfunction

  // Compare data and err against an expected value. Empty text means a match.
  function automatic string compare_version(version_t expected, data_t data, logic err);
    logic [7:0] unchecked;
    logic [7:0] wrong;
    unchecked = expected.lost | expected.unknown;
    wrong = differing_words(expected.data, data) & ~unchecked;
    if (wrong != 0)
      return $sformatf("words %08b differ", wrong);
    if ((expected.lost & ~expected.unknown) != 0 && err !== 1'b1)
      return $sformatf("err is %b with uncorrectable words %08b", err, expected.lost);
    if (unchecked == 0 && err !== 1'b0)
      return "err is set on a good line";
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Versions of one line in arrival order
  // --------------------------------------------------------------------------
  class strand_line_history;
    version_t versions[$];
    longint   first_index;
    longint   floor_index;

    function new(version_t start);
      versions.push_back(start);
      first_index = 0;
      floor_index = 0;
    endfunction

    function longint last_index();
      return first_index + versions.size() - 1;
    endfunction

    function version_t latest();
      return versions[versions.size() - 1];
    endfunction

    function version_t at(longint index);
      return versions[index - first_index];
    endfunction

    function void push(version_t value);
      versions.push_back(value);
    endfunction

    function void raise_floor(longint index);
      if (index > floor_index)
        floor_index = index;
      while (first_index < floor_index) begin
        void'(versions.pop_front());
        first_index++;
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Line values and backing memory
  // --------------------------------------------------------------------------
  class strand_line_model;
    version_t           memory[line_t];
    strand_line_history lines[line_t];

    function version_t memory_value(line_t line);
      version_t value;
      if (memory.exists(line))
        return memory[line];
      value.data = memory_seed(line);
      value.lost = 0;
      value.unknown = 0;
      return value;
    endfunction

    function strand_line_history history(line_t line);
      if (!lines.exists(line))
        lines[line] = new(memory_value(line));
      return lines[line];
    endfunction

    function version_t current(line_t line);
      return history(line).latest();
    endfunction

    // Full-line write when enables are all set, partial otherwise.
    function void write(line_t line, data_t data, enable_t enables);
      strand_line_history entry;
      version_t value;
      logic [7:0] covered;
      entry = history(line);
      value = entry.latest();
      covered = whole_words(enables);
      value.data = merge_bytes(value.data, data, enables);
      value.lost &= ~covered;
      value.unknown &= ~covered;
      entry.push(value);
    endfunction

    // Uncorrectable words stored by an injected write, on the newest value.
    function void lose_words(line_t line, logic [7:0] words);
      strand_line_history entry;
      version_t value;
      entry = history(line);
      value = entry.latest();
      value.lost |= words;
      void'(entry.versions.pop_back());
      entry.push(value);
    endfunction

    // A dirty line whose tag entry was lost: memory holds the line again.
    function void lose_line(line_t line);
      strand_line_history entry;
      entry = history(line);
      entry.push(memory_value(line));
      entry.raise_floor(entry.last_index());
    endfunction

    // Core reset: every line not yet written back is lost.
    function void reset_core();
      foreach (lines[line]) begin
        lines[line].push(memory_value(line));
        lines[line].raise_floor(lines[line].last_index());
      end
    endfunction

    // Data that memory returns for a miss or ownership request.
    function data_t memory_data(line_t line);
      return memory_value(line).data;
    endfunction

    // Memory must hold the value that a read expects when its miss arrives.
    function string check_miss(line_t line, version_t expected);
      version_t stored;
      logic [7:0] wrong;
      stored = memory_value(line);
      wrong = differing_words(stored.data, expected.data) & ~(expected.lost | expected.unknown | stored.unknown);
      if (wrong != 0)
        return $sformatf("memory words %08b differ from the value the read expects: the line is requested while it is newer in the cache", wrong);
      return "";
    endfunction

    // Versions older than index can no longer leave in a writeback.
    function void settle_line(line_t line, longint index);
      history(line).raise_floor(index);
    endfunction

    // Once every accepted request has issued, only the newest value can leave.
    function void settle_all();
      foreach (lines[line])
        lines[line].raise_floor(lines[line].last_index());
    endfunction

    function longint newest_index(line_t line);
      return history(line).last_index();
    endfunction

    // A writeback carries a version no older than the floor of its line.
    function string writeback(line_t line, data_t data, logic err);
      strand_line_history entry;
      version_t value;
      version_t stored;
      longint found;
      string why;
      entry = history(line);
      found = -1;
      for (longint index = entry.last_index(); index >= entry.floor_index; index--) begin
        if (compare_version(entry.at(index), data, err) == "") begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        why = compare_version(entry.latest(), data, err);
        return $sformatf("writeback of line %h matches none of its %0d newest values (%s against the newest)", line,
                         entry.versions.size(), why);
      end
      value = entry.at(found);
      stored.data = data;
      stored.lost = 0;
      stored.unknown = err ? (value.lost | value.unknown) : value.unknown;
      memory[line] = stored;

      // Once in memory an uncorrectable word comes back unflagged by a fill.
      if (err)
        for (longint index = found; index <= entry.last_index(); index++) begin
          version_t later;
          later = entry.versions[index - entry.first_index];
          later.unknown |= later.lost;
          later.lost = 0;
          entry.versions[index - entry.first_index] = later;
        end
      entry.raise_floor(found);
      return "";
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Ages, mask and victims of one set
  // --------------------------------------------------------------------------
  class strand_set_model;
    line_t line[16];
    bit    valid[16];
    bit    io[16];
    bit    touched[16];
    bit    dirty[16];
    int    age[16];
    int    fill_count;

    function new();
      for (int way = 0; way < 16; way++) begin
        line[way] = 0;
        valid[way] = 0;
        io[way] = 0;
        touched[way] = 0;
        dirty[way] = 0;
        age[way] = 0;
      end
      fill_count = 0;
    endfunction

    function int find(line_t address);
      for (int way = 0; way < 16; way++)
        if (valid[way] && line[way] == address)
          return way;
      return -1;
    endfunction

    function void read_hit(int way, bit io_request);
      age[way] = 0;
      if (!io_request)
        touched[way] = 1;
    endfunction

    function void write_hit(int way, bit io_request);
      dirty[way] = 1;
      if (io_request && io[way] && !touched[way])
        age[way] = 3;
      else
        age[way] = 0;
    endfunction

    // Victim way and the ages after the candidates have aged
    function int choose(bit io_request, int io_ways, output int aged[16]);
      int low;
      int high;
      int victim;
      int oldest;
      low = io_request ? 16 - io_ways : 0;
      high = io_request ? 15 : 15 - io_ways;
      aged = age;
      victim = -1;
      for (int way = low; way <= high; way++)
        if (victim < 0 && !valid[way])
          victim = way;
      if (victim < 0) begin
        oldest = 0;
        for (int way = low; way <= high; way++)
          if (aged[way] > oldest)
            oldest = aged[way];
        for (int way = low; way <= high; way++)
          aged[way] += 3 - oldest;
        for (int way = high; way >= low; way--)
          if (aged[way] == 3)
            victim = way;
      end
      return victim;
    endfunction

    function int next_victim(bit io_request, int io_ways);
      int aged[16];
      return choose(io_request, io_ways, aged);
    endfunction

    // Returns the victim way. The evicted line, if any, is given back.
    function int allocate(line_t address, bit io_request, int io_ways, bit make_dirty,
                          output bit evicted, output line_t victim_line,
                          output bit victim_dirty, output bit victim_unread);
      int victim;
      int aged[16];
      victim = choose(io_request, io_ways, aged);
      age = aged;
      evicted = valid[victim];
      victim_line = line[victim];
      victim_dirty = valid[victim] && dirty[victim];
      victim_unread = valid[victim] && io[victim] && !touched[victim];
      valid[victim] = 1;
      line[victim] = address;
      io[victim] = io_request;
      touched[victim] = !io_request;
      dirty[victim] = make_dirty;
      age[victim] = (io_request && fill_count >= 16) ? 3 : 2;
      if (fill_count < 64)
        fill_count++;
      return victim;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam int REG_SCRATCH      = 'h00;
  localparam int REG_IO_WAYS      = 'h01;
  localparam int REG_IO_GROW      = 'h02;
  localparam int REG_IO_SHRINK    = 'h03;
  localparam int REG_INJECT       = 'h04;
  localparam int REG_INJECT_WORDS = 'h05;
  localparam int REG_TAG_FIXED    = 'h06;
  localparam int REG_TAG_LOST     = 'h07;
  localparam int REG_DATA_FIXED   = 'h08;
  localparam int REG_DATA_LOST    = 'h09;
  localparam int REG_POISONED     = 'h0A;
  localparam int REG_WALKS        = 'h0B;
  localparam int REG_IO_UNREAD    = 'h0C;
  localparam int REG_CORE_MISSES  = 'h0D;
  localparam int REG_EPOCHS       = 'h0E;
  localparam int REGISTER_COUNT   = 15;

  localparam int STATUS_DONE      = 0;
  localparam int STATUS_IN_RESET  = 1;
  localparam int STATUS_NO_SUCH   = 2;

  class strand_register_model;
    logic [15:0] value[REGISTER_COUNT];

    function new();
      reset_ring();
      reset_core();
    endfunction

    static function bit exists(int address);
      return address >= 0 && address < REGISTER_COUNT;
    endfunction

    static function bit in_core(int address);
      return address >= 1 && address < REGISTER_COUNT;
    endfunction

    static function bit is_counter(int address);
      return (address >= REG_TAG_FIXED && address <= REG_WALKS) || address == REG_EPOCHS;
    endfunction

    static function bit read_only(int address);
      return address == REG_IO_WAYS || address == REG_IO_UNREAD || address == REG_CORE_MISSES;
    endfunction

    // Bits that hold what is written
    static function logic [15:0] stored_bits(int address);
      case (address)
        REG_SCRATCH, REG_IO_GROW, REG_IO_SHRINK: return 16'hFFFF;
        REG_INJECT:       return 16'hC0FF;
        REG_INJECT_WORDS: return 16'h00FF;
        default:          return 16'h0000;
      endcase
    endfunction

    static function logic [15:0] reset_value(int address);
      case (address)
        REG_IO_WAYS:   return 16'd4;
        REG_IO_GROW:   return 16'd16;
        REG_IO_SHRINK: return 16'd64;
        default:       return 16'd0;
      endcase
    endfunction

    function void reset_ring();
      value[REG_SCRATCH] = 0;
    endfunction

    function void reset_core();
      for (int address = 1; address < REGISTER_COUNT; address++)
        value[address] = reset_value(address);
    endfunction

    // Events that a run causes, as a counter sees them
    function void count(int address, int events = 1);
      int total;
      total = int'(value[address]) + events;
      value[address] = total > 65535 ? 16'hFFFF : 16'(total);
    endfunction

    // Value after a write, which the response carries
    function logic [15:0] write(int address, logic [15:0] data);
      if (is_counter(address))
        value[address] = 0;
      else if (!read_only(address))
        value[address] = data & stored_bits(address);
      return value[address];
    endfunction
  endclass

endpackage
