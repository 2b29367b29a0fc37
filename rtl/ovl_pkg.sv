package ovl_pkg;

  // sizing
  localparam int MAC_WAYS = 6;
  localparam int PIPES = 8;
  localparam int SWITCHED_FIRST = 4;
  localparam int MACROS = 6 + MAC_WAYS;
  localparam int SCAN_CHAINS = 4;

  // field widths
  localparam int VNI_W = 24;
  localparam int BD_W = 9;
  localparam int MAC_W = 48;
  localparam int IP_W = 32;
  localparam int NH_W = 48;
  localparam int GROUP_W = 8;
  localparam int COUNT_W = 9;
  localparam int KEY_W = BD_W + MAC_W;
  localparam int LRN_W = BD_W + MAC_W + IP_W;
  localparam int ROW_W = 128;
  localparam int BC_W = 3 + 4 + 8 + ROW_W;
  localparam int LOCAL_VTEPS = 16;
  localparam int PENDING = 8;

  // descriptor fields
  localparam int D_SIP_LO = 0;
  localparam int D_DIP_LO = 32;
  localparam int D_PORT_LO = 64;
  localparam int D_VNI_LO = 80;
  localparam int D_DMAC_LO = 104;
  localparam int D_SMAC_LO = 152;
  localparam int D_HASH_LO = 200;

  // result fields
  localparam int R_NH_LO = 0;
  localparam int R_BD_LO = 48;
  localparam int R_HIT = 57;
  localparam int R_LEARN = 58;
  localparam int R_MISS_LO = 59;

  // miss codes, in order of precedence
  localparam logic [4:0] MISS_NONE = 5'd0;
  localparam logic [4:0] MISS_TUNNEL = 5'd1;
  localparam logic [4:0] MISS_PORT = 5'd2;
  localparam logic [4:0] MISS_VNI = 5'd3;
  localparam logic [4:0] MISS_MAC = 5'd4;
  localparam logic [4:0] MISS_ENDPOINT = 5'd5;
  localparam logic [4:0] MISS_GROUP = 5'd6;

  // table identifiers on the broadcast bus
  localparam logic [3:0] T_VNI0 = 4'd0;
  localparam logic [3:0] T_VNI1 = 4'd1;
  localparam logic [3:0] T_MAC0 = 4'd2;
  localparam logic [3:0] T_EP0 = 4'd8;
  localparam logic [3:0] T_EP1 = 4'd9;
  localparam logic [3:0] T_GROUP = 4'd10;
  localparam logic [3:0] T_MEMBER = 4'd11;
  localparam logic [3:0] T_STATUS = 4'd15;

  // broadcast operations
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_PENDING = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;
  localparam logic [2:0] OP_IN_SERVICE = 3'd5;
  localparam logic [2:0] OP_OUT_OF_SERVICE = 3'd6;

  // broadcast message fields
  localparam int BC_DATA_LO = 0;
  localparam int BC_INDEX_LO = 128;
  localparam int BC_TABLE_LO = 136;
  localparam int BC_OP_LO = 140;

  // configuration indices of OP_CONFIG
  localparam int CFG_VXLAN_PORT = 16;
  localparam int CFG_GENEVE_PORT = 17;
  localparam int CFG_VTEP_VALID = 18;
  localparam logic [15:0] VXLAN_PORT_RESET = 16'd4789;
  localparam logic [15:0] GENEVE_PORT_RESET = 16'd6081;

  // status counters read through T_STATUS
  localparam int STAT_ACCEPTED = 0;
  localparam int STAT_BACK_TO_BACK = 1;
  localparam int STAT_OUT_OF_SERVICE = 2;
  localparam int STAT_SOURCE_SKIPPED = 3;
  localparam int STAT_LEARN_RAISED = 4;
  localparam int STATS = 5;

  // row layouts
  localparam int VNI_ROW_VALID = 33;
  localparam int MAC_ROW_VALID = 89;
  localparam int EP_ROW_VALID = 40;

endpackage
