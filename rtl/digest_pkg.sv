// -----------------------------------------------------------------------------
// digest_pkg.sv : sizes, frame fields and constants of the digest cluster
// -----------------------------------------------------------------------------
package digest_pkg;

  // Sizing
  localparam int BYTES_PER_CYCLE    = 3;
  localparam int LANES              = 8;
  localparam int LANE_BITS          = 3;
  localparam int CTX_BITS           = 11;
  localparam int SLOT_BITS          = 8;
  localparam int SLOTS              = 256;
  localparam int BEAT_BYTES         = 16;
  localparam int BYTE_COUNT_BITS    = 5;
  localparam int BUCKETS            = 64;
  localparam int COUNT_BITS         = 8;
  localparam int BUFFER_ENTRIES     = 128;
  localparam int ENTRY_BITS         = 7;
  localparam int RECORD_BEAT_BITS   = 64;
  localparam int RECORD_BEATS       = 3;

  // Scan chains
  localparam int LANE_SCAN_CHAINS    = 4;
  localparam int TOP_SCAN_CHAINS     = 4;
  localparam int CLUSTER_SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Reset stretch, in cycles of the domain's own clock
  localparam int CORE_RESET_STRETCH = 64;
  localparam int RING_RESET_STRETCH = 16;

  // Hash: idx = (((triplet ^ key) * HASH_MULTIPLIER) mod 2^24) >> 18
  localparam logic [23:0] HASH_MULTIPLIER = 24'h9E3779;
  localparam logic [23:0] HASH_KEY_A      = 24'h2545F4;
  localparam logic [23:0] HASH_KEY_B      = 24'h6A09E6;

  // Ring frame fields
  localparam int RING_FRAME_BITS = 44;
  localparam int RING_WRITE_BIT  = 43;
  localparam int RING_ACK_BIT    = 42;
  localparam int RING_STATION_HI = 41;
  localparam int RING_STATION_LO = 38;
  localparam int RING_ADDR_HI    = 37;
  localparam int RING_ADDR_LO    = 32;

  // Ring register addresses
  localparam logic [5:0] REG_IDENT   = 6'h00;
  localparam logic [5:0] REG_SCRATCH = 6'h01;

  localparam logic [5:0] REG_TOP_BEATS       = 6'h02;
  localparam logic [5:0] REG_TOP_BYTES       = 6'h03;
  localparam logic [5:0] REG_TOP_DROP_CREDIT = 6'h04;
  localparam logic [5:0] REG_TOP_DROP_FRAME  = 6'h05;
  localparam logic [5:0] REG_TOP_DROP_COUNT  = 6'h06;
  localparam logic [5:0] REG_TOP_CUT         = 6'h07;
  localparam logic [5:0] REG_TOP_RECORDS     = 6'h08;

  localparam logic [5:0] REG_LANE_SEGMENTS   = 6'h02;
  localparam logic [5:0] REG_LANE_BYTES      = 6'h03;
  localparam logic [5:0] REG_LANE_RECORDS    = 6'h04;
  localparam logic [5:0] REG_LANE_HALVINGS   = 6'h05;
  localparam logic [5:0] REG_LANE_CUT        = 6'h06;
  localparam logic [5:0] REG_LANE_LEVEL      = 6'h07;

  localparam logic [31:0] IDENT_TOP  = 32'h4443_0002;
  localparam logic [31:0] IDENT_LANE = 32'h444C_0200;

endpackage
