package rob_tb_pkg;

  localparam int WINDOW = 16;
  localparam int CONTEXTS = 64;
  localparam int CACHE_ENTRIES = 4;
  localparam int PARTITIONS = 8;
  localparam int KEY_BITS = 56;
  localparam int PSN_BITS = 24;
  localparam int PSN_MOD = 1 << PSN_BITS;
  localparam int PSN_HALF = 1 << (PSN_BITS - 1);
  localparam int DUE_WAIT_CYCLES = 64;
  localparam int EXPIRY_CYCLES = 80;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_POWER_MASK = 12'h008;
  localparam logic [11:0] REG_CLAMP = 12'h00C;
  localparam logic [11:0] REG_SOFT_RESET = 12'h010;
  localparam logic [11:0] REG_FLUSH = 12'h014;
  localparam logic [11:0] REG_TICK_PERIOD = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_ACCEPTED = 12'h020;
  localparam logic [11:0] REG_RELEASED = 12'h024;
  localparam logic [11:0] REG_RETURNED = 12'h028;
  localparam logic [11:0] REG_DUPLICATES = 12'h02C;
  localparam logic [11:0] REG_OVERRUNS = 12'h030;
  localparam logic [11:0] REG_NO_CONTEXT = 12'h034;
  localparam logic [11:0] REG_GAP_SKIPS = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [31:0] TICK_RESET = 32'h0000_0400;

  // status fields
  localparam logic [31:0] STATUS_INIT_DONE = 32'h0000_FF00;
  localparam logic [31:0] STATUS_PATH_EMPTY = 32'h0001_0000;
  localparam logic [31:0] STATUS_MASK_EFFECTIVE = 32'h0002_0000;

  // expected fate of a descriptor
  localparam byte EXPECT_RELEASE = 0;
  localparam byte EXPECT_RETURN = 1;
  localparam byte EXPECT_EITHER = 2;

  // case file operations
  localparam byte OP_END = 8'h00;
  localparam byte OP_SEND = 8'h01;
  localparam byte OP_IDLE = 8'h02;
  localparam byte OP_DRAIN = 8'h03;
  localparam byte OP_READY = 8'h04;
  localparam byte OP_WRITE = 8'h05;
  localparam byte OP_READ = 8'h06;
  localparam byte OP_POLL = 8'h07;
  localparam byte OP_LEFT = 8'h08;

  function automatic logic [KEY_BITS-1:0] mix(input logic [KEY_BITS-1:0] key);
    logic [KEY_BITS-1:0] value;
    value = key ^ (key >> 29);
    value = value ^ (value << 17);
    value = value ^ (value >> 11);
    return value;
  endfunction

  function automatic logic [KEY_BITS-1:0] undo_right(input logic [KEY_BITS-1:0] value,
                                                      input int shift);
    logic [KEY_BITS-1:0] result;
    result = value;
    for (int round = 0; round <= KEY_BITS / shift; round++)
      result = value ^ (result >> shift);
    return result;
  endfunction

  function automatic logic [KEY_BITS-1:0] undo_left(input logic [KEY_BITS-1:0] value,
                                                     input int shift);
    logic [KEY_BITS-1:0] result;
    result = value;
    for (int round = 0; round <= KEY_BITS / shift; round++)
      result = value ^ (result << shift);
    return result;
  endfunction

  function automatic logic [KEY_BITS-1:0] unmix(input logic [KEY_BITS-1:0] mixed);
    return undo_right(undo_left(undo_right(mixed, 11), 17), 29);
  endfunction

  // key whose mixed value lands in the partition and set without the mask
  function automatic logic [KEY_BITS-1:0] key_for(input int partition, input int table_set,
                                                  input logic [45:0] upper);
    logic [KEY_BITS-1:0] mixed;
    mixed = {upper, table_set[6:0], partition[2:0]};
    return unmix(mixed);
  endfunction

  function automatic int partition_of(input logic [KEY_BITS-1:0] key, input bit mask);
    logic [KEY_BITS-1:0] mixed;
    mixed = mix(key);
    return {mixed[2] & ~mask, mixed[1:0]};
  endfunction

  function automatic logic [127:0] make_descriptor(input logic [KEY_BITS-1:0] key, input int psn,
                                                   input int handle, input int length,
                                                   input int attributes);
    return {key, psn[23:0], handle[19:0], length[13:0], attributes[13:0]};
  endfunction

  function automatic int psn_of(input logic [127:0] desc);
    return int'(desc[71:48]);
  endfunction

  function automatic int handle_of(input logic [127:0] desc);
    return int'(desc[47:28]);
  endfunction

  function automatic logic [KEY_BITS-1:0] key_of(input logic [127:0] desc);
    return desc[127:72];
  endfunction

  // psn distance forward, modulo 2^24
  function automatic int psn_ahead(input int from, input int to);
    return (to - from) & (PSN_MOD - 1);
  endfunction

endpackage
