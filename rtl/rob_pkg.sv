package rob_pkg;

  // window and contexts
  localparam int WINDOW = 16;
  localparam int NUM_BANKS = WINDOW / 4;
  localparam int BANK_SEL_BITS = $clog2(NUM_BANKS);
  localparam int SLOT_BITS = $clog2(WINDOW);
  localparam int CONTEXTS = 64;
  localparam int CONTEXT_BITS = 6;
  localparam int CACHE_ENTRIES = 4;

  // connection table
  localparam int TABLE_SETS = 128;
  localparam int SET_BITS = 7;
  localparam int TAG_BITS = 47;
  localparam int PENDING_WRITES = 4;

  // partitions
  localparam int PARTITIONS = 8;
  localparam int PARTITION_BITS = 3;
  localparam int PARTITION_CHAINS = 2;

  // descriptor layout
  localparam int DESC_BITS = 128;
  localparam int KEY_BITS = 56;
  localparam int PSN_BITS = 24;
  localparam int HANDLE_BITS = 20;
  localparam int LENGTH_BITS = 14;
  localparam int ATTR_BITS = 14;
  localparam int SLOT_DATA_BITS = HANDLE_BITS + LENGTH_BITS + ATTR_BITS;

  localparam int TENANT_MSB = 127;
  localparam int SOURCE_LSB = 72;
  localparam int PSN_MSB = 71;
  localparam int PSN_LSB = 48;
  localparam int HANDLE_MSB = 47;
  localparam int HANDLE_LSB = 28;
  localparam int LENGTH_MSB = 27;
  localparam int LENGTH_LSB = 14;
  localparam int ATTR_MSB = 13;

  // credit loops and buffers
  localparam int AR_FIFO_DEPTH = 12;
  localparam int RL_BUFFER_DEPTH = 8;
  localparam int DP_BUFFER_DEPTH = 8;
  localparam int ROW_BUFFER_DEPTH = 7;

  // event strobes
  localparam int EVENT_DUPLICATE = 0;
  localparam int EVENT_OVERRUN = 1;
  localparam int EVENT_NO_CONTEXT = 2;
  localparam int EVENT_GAP_SKIP = 3;
  localparam int EVENTS = 4;

  // top scan chains
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = PARTITIONS * PARTITION_CHAINS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // invertible key mix: three xor-shift rounds on {tenant, source}
  function automatic logic [KEY_BITS-1:0] key_mix(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] value;
    value = key;
    value = value ^ (value >> 29);
    value = value ^ (value << 17);
    value = value ^ (value >> 11);
    return value;
  endfunction

endpackage
