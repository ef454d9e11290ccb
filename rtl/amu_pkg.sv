// Sizes, codes and flit fields shared by every level of the atomic multicast unit.
package amu_pkg;

  // SIZING
  localparam int TAGS_PER_BANK = 128;
  localparam int PARTITIONS = 4;
  localparam int INDEX_WIDTH = 8;
  localparam int TAG_WIDTH = 10;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int MEMBERS = 16;
  localparam int LANES = 8;
  localparam int FORMATS = 8;
  localparam int LINKS = 4;
  localparam int CORE_CHAINS = 16;
  localparam int PARTITION_CHAINS = 4;

  // CREDITS AND TIMERS
  localparam int REQ_CREDITS = 8;
  localparam int RSP_CREDITS = 8;
  localparam int CREDIT_LIMIT = 31;
  localparam int LINK_START = 16;
  localparam int QUIET_CYCLES = 1024;

  // OPCODES
  localparam logic [3:0] OP_MIN = 4'd0;
  localparam logic [3:0] OP_MAX = 4'd1;
  localparam logic [3:0] OP_FIRST = 4'd2;

  // LANE CODES
  localparam logic [1:0] LANE_UNSIGNED = 2'd0;
  localparam logic [1:0] LANE_SIGNED = 2'd1;
  localparam logic [1:0] LANE_FLOAT = 2'd2;
  localparam logic [1:0] LANE_KEEP = 2'd3;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_OPCODE = 3'd1;
  localparam logic [2:0] STATUS_GROUP = 3'd2;
  localparam logic [2:0] STATUS_ALIGN = 3'd3;
  localparam logic [2:0] STATUS_EMPTY = 3'd4;

  // RING COMMANDS AND STATUS
  localparam logic [1:0] RING_GROUP_WRITE = 2'd0;
  localparam logic [1:0] RING_GROUP_READ = 2'd1;
  localparam logic [1:0] RING_FORMAT_WRITE = 2'd2;
  localparam logic [1:0] RING_REGISTER_READ = 2'd3;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_IN_RESET = 2'd1;
  localparam logic [1:0] RING_BUSY = 2'd2;
  localparam logic [1:0] RING_BAD_ADDRESS = 2'd3;

  // INGRESS HEADER FIELDS
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_FORMAT_LSB = 4;
  localparam int HDR_GROUP_LSB = 8;
  localparam int HDR_ADDRESS_LSB = 32;
  localparam int HDR_CONTEXT_LSB = 80;

  // MEMBER REQUEST FIELDS
  localparam int MREQ_TAG_LSB = 256;
  localparam int MREQ_GEN_BIT = 266;
  localparam int MREQ_OPCODE_LSB = 267;
  localparam int MREQ_FORMAT_LSB = 269;
  localparam int MREQ_PORT_LSB = 272;
  localparam int MREQ_ADDRESS_LSB = 276;

  // RESPONSE FIELDS
  localparam int RSP_TAG_LSB = 256;
  localparam int RSP_GEN_BIT = 266;

  // COMPLETION FIELDS
  localparam int CPL_CONTEXT_LSB = 256;
  localparam int CPL_STATUS_LSB = 272;
  localparam int CPL_POISON_BIT = 275;

  // RING FIELDS
  localparam int RING_HOP_LSB = 0;
  localparam int RING_DONE_BIT = 3;
  localparam int RING_COMMAND_LSB = 4;
  localparam int RING_ADDRESS_LSB = 6;
  localparam int RING_DATA_LSB = 16;

  // REGISTER ADDRESSES
  localparam logic [9:0] REG_STATUS = 10'h100;
  localparam logic [9:0] REG_MALFORMED = 10'h101;
  localparam logic [9:0] REG_EMPTY_GROUP = 10'h102;
  localparam logic [9:0] REG_ECC_CORRECTED = 10'h103;
  localparam logic [9:0] REG_ECC_UNCORRECTED = 10'h104;
  localparam logic [9:0] REG_STALE = 10'h105;
  localparam logic [9:0] REG_COMPLETED = 10'h106;

endpackage
