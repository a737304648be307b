// Sizes, field layouts and codes shared by every level
package hrw_pkg;

  // build size
  localparam int RULE_LOOKUPS = 1;

  // streams
  localparam int LANES = 4;
  localparam int DATA_BYTES = 32;
  localparam int DATA_W = 8 * DATA_BYTES;
  localparam int KEEP_W = DATA_BYTES;
  localparam int HDR_USER_W = 23;
  localparam int LANE_USER_W = HDR_USER_W + 2;
  localparam int OUT_USER_W = 24;
  localparam int DESC_W = 32;
  localparam int EVENTS = 8;

  // header word tuser
  localparam int HU_HASH_LSB = 0;
  localparam int HU_CLASS_LSB = 16;
  localparam int HU_FIRST = 20;
  localparam int HU_MSGNUM_LSB = 21;
  localparam int HU_PORT_LSB = 23;

  // egress tuser
  localparam int OU_HASH_LSB = 0;
  localparam int OU_CLASS_LSB = 16;
  localparam int OU_PORT_LSB = 20;
  localparam int OU_ERROR = 22;
  localparam int OU_FIRST = 23;

  // descriptor
  localparam int D_MSGNUM_LSB = 0;
  localparam int D_LENGTH_LSB = 2;
  localparam int D_OFFSET_LSB = 13;
  localparam int D_FIELD_LSB = 24;
  localparam int D_LAST = 30;
  localparam int D_FIRST = 31;
  localparam int POS_W = 11;
  localparam int FIELD_W = 6;

  // staging
  localparam int STAGED = 4;
  localparam int STAGED_W = $clog2(STAGED);
  localparam int SLOTS = 2;
  localparam int SLOT_WORDS = 64;
  localparam int SLOT_DESCS = 128;
  localparam int RING_WORDS = 128;
  localparam int RING_DESCS = 256;

  // rule lookup
  localparam int CLASS_W = 4;
  localparam int KEY_W = CLASS_W + FIELD_W;
  localparam int TAG_W = 4;
  localparam int RESULT_ENTRIES = 12;
  localparam int LOOKUP_CYCLES = 6;
  localparam int BANKS = 4 * RULE_LOOKUPS;
  localparam int RULE_ROWS = 256;
  localparam int STRING_ROWS = 64;
  localparam int RULE_W = 64;
  localparam int STRING_W = 256;

  // rule word
  localparam int R_VLEN_LSB = 32;
  localparam int R_NLEN_LSB = 38;
  localparam int R_SROW_LSB = 44;
  localparam int R_ACTION_LSB = 50;
  localparam int R_KEY_LSB = 53;
  localparam int R_VALID = 63;
  localparam int LEN_W = 6;
  localparam int SROW_W = 6;

  typedef enum logic [2:0] {
    ACT_KEEP = 3'd0,
    ACT_DELETE = 3'd1,
    ACT_REPLACE = 3'd2,
    ACT_INSERT_BEFORE = 3'd3,
    ACT_INSERT_AFTER = 3'd4
  } action_e;

  // table port
  typedef enum logic [2:0] {
    TBL_WRITE_NEW = 3'd0,
    TBL_WRITE_AT = 3'd1,
    TBL_WRITE_RULE = 3'd2,
    TBL_READ_RULE = 3'd3,
    TBL_READ_STRING = 3'd4,
    TBL_CLEAR = 3'd5
  } tbl_op_e;

  localparam logic [1:0] TBL_OK = 2'd0;
  localparam logic [1:0] TBL_FULL = 2'd1;
  localparam logic [1:0] TBL_BAD_ROW = 2'd2;

  // lane events
  localparam int EV_MSG_OUT = 0;
  localparam int EV_HIT = 1;
  localparam int EV_MISS = 2;
  localparam int EV_DELETE = 3;
  localparam int EV_REPLACE = 4;
  localparam int EV_INSERT = 5;
  localparam int EV_SIZE_ERROR = 6;
  localparam int EV_DESC_ERROR = 7;

  // scan chains
  localparam int LANE_CHAINS = 4;
  localparam int RULES_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + RULES_CHAINS + TOP_CORE_CHAINS + TOP_HCLK_CHAINS;

  // register map
  localparam int AHB_ADDR_W = 12;
  localparam logic [31:0] HRW_ID = 32'h4852_5701;

endpackage
