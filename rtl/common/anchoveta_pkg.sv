// Anchoveta-DIR shared definitions

package anchoveta_pkg;

  // Address fields
  localparam int ADDR_BITS = 44;
  localparam int LINE_BITS = 38;
  localparam int BEAT_BITS = 128;
  localparam int CORE_BITS = 4;
  localparam int TAG_BITS = 4;
  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;
  localparam int TRACKER_BITS = 4;
  localparam int TXN_BITS = SLICE_BITS + TRACKER_BITS;
  localparam int CACHE_TAG_BITS = 29;
  localparam int RANGES = 8;

  // Core request opcodes on coreN_req_opcode
  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_OWN = 2'd1;
  localparam logic [1:0] OP_WRITEBACK = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // Slice request opcodes: bit 2 marks the non-coherent variant
  localparam logic [2:0] SOP_READ_SHARED = 3'd0;
  localparam logic [2:0] SOP_READ_OWN = 3'd1;
  localparam logic [2:0] SOP_WRITEBACK = 3'd2;
  localparam logic [2:0] SOP_NC_READ = 3'd4;
  localparam logic [2:0] SOP_NC_WRITEBACK = 3'd6;

  // Response status on coreN_rsp_status
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_WRITEBACK_DONE = 2'd1;
  localparam logic [1:0] RSP_CONFIG_DONE = 2'd2;
  localparam logic [1:0] RSP_CONFIG_ERROR = 2'd3;

  // Invalidation kinds on coreN_inv_kind
  localparam logic INV_SHARED = 1'b0;
  localparam logic INV_RECALL = 1'b1;

  // Configuration packet kinds in data[1:0]
  localparam logic [1:0] CFG_RANGE = 2'd0;
  localparam logic [1:0] CFG_SIZE = 2'd1;

  // Directory size codes
  localparam logic [1:0] SIZE_1024 = 2'd0;
  localparam logic [1:0] SIZE_512 = 2'd1;
  localparam logic [1:0] SIZE_256 = 2'd2;

  // Directory states
  localparam logic DIR_SHARED = 1'b0;
  localparam logic DIR_MODIFIED = 1'b1;

  // Credit depths granted after reset
  localparam int LINK_REQ_DEPTH = 8;
  localparam int LINK_ACK_DEPTH = 8;
  localparam int MEM_RSP_DEPTH = 8;

endpackage
