package det_pkg;

  localparam int MACS_PER_TILE = 2;
  localparam int TILES = 16;
  localparam int PAIRS = 8;

  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  localparam int ENTRY_BITS = 32;
  localparam int WEIGHT_BITS = 18;
  localparam int ACC_BITS = 40;

endpackage
