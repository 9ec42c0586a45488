package smem_pkg;

  // bus widths
  localparam int LANES = 32;
  localparam int SLOTS = 32;
  localparam int SLOT_W = 16;
  localparam int PASS_W = 6 + SLOTS * SLOT_W;
  localparam int RET_W = SLOTS * 32 + SLOTS;
  localparam int BEAT_W = SLOTS * 32;
  localparam int META_W = 127;
  localparam int FRAGMENT_SLOTS = 16;

  // pass bus fields
  localparam int PASS_VALID = 0;
  localparam int PASS_OP = 1;
  localparam int PASS_SIZE = 3;
  localparam int PASS_SLOT0 = 6;
  localparam int SLOT_GRANT = 0;
  localparam int SLOT_BANK = 1;
  localparam int SLOT_ROW = 6;
  localparam int SLOT_OFFSET = 14;

  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;

  // collector metadata fields
  localparam int META_VALID = 0;
  localparam int META_LOAD = 1;
  localparam int META_STORE = 2;
  localparam int META_GROUP_LAST = 3;
  localparam int META_LAST = 4;
  localparam int META_GROUP = 5;
  localparam int META_SIZE = 7;
  localparam int META_SIGNED = 10;
  localparam int META_SLOT = 11;
  localparam int META_TAG = 15;
  localparam int META_LANE_OK = 31;
  localparam int META_OFFSET = 63;

  // scan chains per level
  localparam int TOP_CORE_CHAINS = 8;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int GROUP_CHAINS = 4;
  localparam int COLLECTOR_CHAINS = 12;
  localparam int SCAN_CHAINS = TOP_CORE_CHAINS + TOP_FABRIC_CHAINS + 4 * GROUP_CHAINS + COLLECTOR_CHAINS;

endpackage
