// Shared widths, field positions and codes of the flit decoder.
package fld_pkg;

  // SIZES
  localparam int FLIT_W = 192;
  localparam int MSG_W = 128;
  localparam int ENTRY_W = 64;
  localparam int NODES = 8;
  localparam int TAGS = 256;
  localparam int DNUM_W = 8;
  localparam int CREDITS = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam int ERR_W = 32;

  // SLOT BOUNDARIES
  localparam int SLOT0_LSB = 0;
  localparam int SLOT0_W = 88;
  localparam int SLOT1_LSB = 88;
  localparam int SLOT1_W = 56;
  localparam int SLOT2_LSB = 144;
  localparam int SLOT2_W = 48;

  // FLIT TYPES
  localparam logic [1:0] TYPE_NULL = 2'd0;
  localparam logic [1:0] TYPE_HEADER = 2'd1;
  localparam logic [1:0] TYPE_DATA = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // OPCODES
  localparam logic [3:0] OP_EMPTY = 4'd0;
  localparam logic [3:0] OP_RD_SHARED = 4'd1;
  localparam logic [3:0] OP_RD_UNIQUE = 4'd2;
  localparam logic [3:0] OP_RD_CUR = 4'd3;
  localparam logic [3:0] OP_CLEAN_EVICT = 4'd4;
  localparam logic [3:0] OP_WR_BACK = 4'd5;        // announces data
  localparam logic [3:0] OP_WR_PARTIAL = 4'd6;     // announces data
  localparam logic [3:0] OP_SNP_SHARED = 4'd7;
  localparam logic [3:0] OP_SNP_INV = 4'd8;
  localparam logic [3:0] OP_SNP_CUR = 4'd9;
  localparam logic [3:0] OP_CMP = 4'd10;
  localparam logic [3:0] OP_DATA_SHARED = 4'd11;   // announces data
  localparam logic [3:0] OP_DATA_UNIQUE = 4'd12;   // announces data
  localparam logic [3:0] OP_SNP_RSP_I = 4'd13;
  localparam logic [3:0] OP_SNP_RSP_S = 4'd14;
  localparam logic [3:0] OP_RESERVED = 4'd15;

  // MESSAGE FIELDS, COMMON TO ALL SLOTS
  localparam int F_OPCODE_LSB = 0;    // 4 bits
  localparam int F_NODE_LSB = 4;      // 3 bits
  localparam int F_TAG_LSB = 7;       // 8 bits
  localparam int F_DFLITS_LSB = 15;   // 2 bits, data flits announced
  localparam int F_STATUS_LSB = 17;   // 4 bits, responses only
  localparam int RSP_W = 40;
  localparam int HOME_W = 88;
  localparam int SNP_W = 56;

  // RESPONSE CLASSES
  localparam logic [1:0] CLASS_CMP = 2'd0;
  localparam logic [1:0] CLASS_DATA = 2'd1;
  localparam logic [1:0] CLASS_SNP_RSP = 2'd2;

  // TRACKING ENTRY
  localparam int E_VALID = 0;
  localparam int E_CLASS_LSB = 1;     // 2 bits, expected response class
  localparam int E_REMAIN_LSB = 3;    // 2 bits, remaining data flits
  localparam int E_RTYPE_LSB = 5;     // 3 bits, request type
  localparam int E_AGENT_LSB = 8;     // 12 bits, returned to the agent
  localparam int E_PARITY = 63;       // even parity over all 64 bits

  // CHECKED RESPONSE ON E_RSP_MSG, ONE LANE
  localparam int C_VALID = 0;
  localparam int C_OPCODE_LSB = 1;    // 4 bits
  localparam int C_NODE_LSB = 5;      // 3 bits
  localparam int C_TAG_LSB = 8;       // 8 bits
  localparam int C_DFLITS_LSB = 16;   // 2 bits
  localparam int C_STATUS_LSB = 18;   // 4 bits
  localparam int C_CHECK_LSB = 22;    // 3 bits
  localparam int C_RTYPE_LSB = 25;    // 3 bits
  localparam int C_AGENT_LSB = 28;    // 12 bits
  localparam int E_RSP_DNUM_LSB = 120;

  // CHECK RESULTS
  localparam logic [2:0] CHECK_OK = 3'd0;
  localparam logic [2:0] CHECK_PARITY = 3'd1;
  localparam logic [2:0] CHECK_NOT_VALID = 3'd2;
  localparam logic [2:0] CHECK_CLASS = 3'd3;
  localparam logic [2:0] CHECK_DFLITS = 3'd4;

  // ERROR CODES
  localparam logic [3:0] ERR_OPCODE_RESERVED = 4'd1;
  localparam logic [3:0] ERR_OPCODE_SLOT = 4'd2;
  localparam logic [3:0] ERR_AFTER_EMPTY = 4'd3;
  localparam logic [3:0] ERR_SECOND_REQUEST = 4'd4;
  localparam logic [3:0] ERR_HEADER_OWED = 4'd5;
  localparam logic [3:0] ERR_ORPHAN_DATA = 4'd6;
  localparam logic [3:0] ERR_TYPE_RESERVED = 4'd7;
  localparam logic [3:0] ERR_CREDIT = 4'd8;
  localparam logic [3:0] ERR_CHECK_PARITY = 4'd9;
  localparam logic [3:0] ERR_CHECK_NOT_VALID = 4'd10;
  localparam logic [3:0] ERR_CHECK_CLASS = 4'd11;
  localparam logic [3:0] ERR_CHECK_DFLITS = 4'd12;

  // MESSAGE CLASSES, ALSO CREDIT INDEX
  localparam logic [1:0] MC_HOME = 2'd0;
  localparam logic [1:0] MC_SNP = 2'd1;
  localparam logic [1:0] MC_RSP = 2'd2;
  localparam logic [1:0] MC_DATA = 2'd3;

  // ERROR EVENT, N_ERR_REPORT[30:8]
  localparam int EV_W = 23;
  localparam int EV_OPCODE_LSB = 0;   // 4 bits
  localparam int EV_TAG_LSB = 4;      // 8 bits
  localparam int EV_NODE_LSB = 12;    // 3 bits
  localparam int EV_CLASS_LSB = 15;   // 2 bits
  localparam int EV_SLOT_LSB = 17;    // 2 bits, 3 for the whole flit
  localparam int EV_CODE_LSB = 19;    // 4 bits

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CHECK_EN = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [7:0] REG_ERR_STATUS = 8'h10;
  localparam logic [7:0] REG_ERR_FIRST = 8'h11;
  localparam logic [7:0] REG_ERR_COUNT = 8'h12;
  localparam logic [7:0] REG_ERR_LOST = 8'h13;
  localparam logic [7:0] REG_FLIT_COUNT = 8'h14;
  localparam logic [7:0] REG_RSP_COUNT = 8'h15;
  localparam logic [31:0] ID_VALUE = 32'h464C_4401;
  localparam logic [3:0] CHECK_EN_RESET = 4'hF;

  // RING FRAME KINDS
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [2:0] RING_WRITE = 3'd2;
  localparam logic [2:0] RING_READ_DATA = 3'd4;
  localparam logic [2:0] RING_WRITE_DONE = 3'd5;
  localparam logic [2:0] RING_CORE_RESET = 3'd6;
  localparam logic [2:0] RING_NO_REGISTER = 3'd7;

endpackage
