// ============================================================================
// strand_pkg.sv : slice-wide sizes, header fields and codes
// ============================================================================
package strand_pkg;

  // Sizing
  parameter int MERGE_ENTRIES    = 2;
  parameter int MISS_ENTRIES     = 4;
  parameter int REQ_ENTRIES      = 8;
  parameter int FILL_ENTRIES     = MISS_ENTRIES + 4 * MERGE_ENTRIES;
  parameter int EGRESS_QUEUE     = 8;
  parameter int EGRESS_ENTRIES   = EGRESS_QUEUE + 1;
  parameter int BANKS            = 4;
  parameter int WAYS             = 16;
  parameter int SETS             = 256;
  parameter int EPOCH_CLOCKS     = 4096;

  // Address split
  parameter int ADDR_BITS        = 44;
  parameter int LINE_BITS        = ADDR_BITS - 6;
  parameter int SET_BITS         = 8;
  parameter int TAG_BITS         = ADDR_BITS - 6 - SET_BITS;
  parameter int ID_BITS          = 16;
  parameter int MISS_TAG_BITS    = 6;

  // Line and bus widths
  parameter int DATA_BITS        = 512;
  parameter int BE_BITS          = 64;
  parameter int WORDS            = 8;
  parameter int CHECK_BITS       = 64;
  parameter int IN_HDR_BITS      = 96;
  parameter int OUT_HDR_BITS     = 48;

  // Tag entry: tag, state, I/O-allocated, core-touched, check bits
  parameter int ENTRY_BITS       = 48;
  parameter int ENTRY_DATA_BITS  = 34;
  parameter int ENTRY_CHECK_BITS = 7;
  parameter int ROW_BITS         = WAYS * ENTRY_BITS;

  // Age row: sixteen 2-bit ages and the fill counter
  parameter int AGE_BITS         = 2;
  parameter int FILL_COUNT_BITS  = 7;
  parameter int FILL_COUNT_MAX   = 4 * WAYS;
  parameter int HOT_THRESHOLD    = WAYS;
  parameter int AGE_ROW_BITS     = 64;

  // Ingress opcodes, in_hdr[3:0]
  typedef enum logic [3:0] {
    OP_READ       = 4'h1,
    OP_WRITE_FULL = 4'h2,
    OP_WRITE_PART = 4'h3,
    OP_FILL       = 4'h4
  } in_opcode_t;

  // in_hdr fields
  parameter int IN_OPCODE_LSB    = 0;
  parameter int IN_IO_BIT        = 4;
  parameter int IN_ADDR_LSB      = 8;
  parameter int IN_ID_LSB        = 52;
  parameter int IN_TAG_LSB       = 68;

  // Egress opcodes, out_hdr[2:0]
  typedef enum logic [2:0] {
    MSG_DATA      = 3'h1,
    MSG_MISS      = 3'h2,
    MSG_OWN       = 3'h3,
    MSG_WRITEBACK = 3'h4
  } out_opcode_t;

  // out_hdr fields
  parameter int OUT_OPCODE_LSB   = 0;
  parameter int OUT_ERR_BIT      = 3;
  parameter int OUT_LINE_LSB     = 4;
  parameter int OUT_ID_LSB       = 4;
  parameter int OUT_TAG_LSB      = 42;

  // Miss tags: bit 5 set for a read for ownership
  parameter int TAG_OWN_BIT      = 5;

  // Tag entry states
  typedef enum logic [1:0] {
    STATE_INVALID = 2'd0,
    STATE_CLEAN   = 2'd1,
    STATE_DIRTY   = 2'd3
  } line_state_t;

  // Bank commands
  typedef enum logic [2:0] {
    BANK_IDLE        = 3'd0,
    BANK_READ        = 3'd1,
    BANK_WRITE       = 3'd2,
    BANK_MERGE_READ  = 3'd3,
    BANK_MERGE_STORE = 3'd4,
    BANK_MERGE_WRITE = 3'd5,
    BANK_FORWARD     = 3'd6
  } bank_op_t;

  // Ring packets
  parameter int RING_HOP_LSB     = 10;
  parameter int RING_WRITE_BIT   = 9;
  parameter int RING_RESP_BIT    = 8;
  parameter int RING_REG_LSB     = 2;
  parameter int RING_STATUS_LSB  = 0;

  typedef enum logic [1:0] {
    RING_OK        = 2'd0,
    RING_IN_RESET  = 2'd1,
    RING_NO_REG    = 2'd2
  } ring_status_t;

  // Register addresses
  typedef enum logic [5:0] {
    REG_SCRATCH        = 6'h00,
    REG_IO_WAYS        = 6'h01,
    REG_IO_GROW        = 6'h02,
    REG_IO_SHRINK      = 6'h03,
    REG_INJECT         = 6'h04,
    REG_INJECT_WORDS   = 6'h05,
    REG_TAG_FIXED      = 6'h06,
    REG_TAG_LOST       = 6'h07,
    REG_DATA_FIXED     = 6'h08,
    REG_DATA_LOST      = 6'h09,
    REG_POISONED       = 6'h0A,
    REG_WALKS          = 6'h0B,
    REG_IO_UNREAD      = 6'h0C,
    REG_CORE_MISSES    = 6'h0D,
    REG_EPOCHS         = 6'h0E
  } reg_addr_t;

  // Scan chains
  parameter int BANK_CHAINS      = 4;
  parameter int TOP_CHAINS       = 4;
  parameter int SCAN_CHAINS      = BANKS * BANK_CHAINS + TOP_CHAINS + 1;

endpackage
