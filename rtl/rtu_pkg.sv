package rtu_pkg;

  // Slice size
  localparam int RAYS = 27;
  localparam int SLOT_W = $clog2(RAYS);
  localparam int SLICES = 4;

  // Stack sizes
  localparam int LOCAL_LEVELS = 4;
  localparam int PAGE_DEPTH = 8;
  localparam int MEM_DEPTH = 64;
  localparam int MAX_STACK = LOCAL_LEVELS + PAGE_DEPTH + MEM_DEPTH;
  localparam int DEPTH_W = $clog2(MAX_STACK + 1);

  // Pools
  localparam int BOX_TAGS = 32;
  localparam int MISS_ENTRIES = 16;

  // Scan chains
  localparam int SLICE_CHAINS = 11;
  localparam int TOP_CHAINS = 8;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // Port widths
  localparam int RAY_W = 256;
  localparam int BOX_REQ_W = 391;
  localparam int BOX_RSP_W = 141;
  localparam int LEAF_W = 128;
  localparam int HIT_W = 96;
  localparam int L1_ADDR_W = 32;
  localparam int L1_DATA_W = 256;
  localparam int L1_TAG_W = 8;
  localparam int ENTRY_W = 64;
  localparam int RAY_IN_W = 16 + RAY_W;
  localparam int MISS_REQ_W = 4 + 26;
  localparam int MISS_RSP_W = 4 + 1 + L1_DATA_W;
  localparam int SPILL_W = SLOT_W + ENTRY_W;

  // Ring
  localparam logic [5:0] RING_NODE = 6'd5;
  localparam logic [31:0] RING_ID = 32'h5254_5501;

  // Completion status
  localparam logic [1:0] STATUS_MISS = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;
  localparam logic [1:0] STATUS_TERMINATED = 2'd3;

endpackage
