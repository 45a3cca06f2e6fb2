package bma_pkg;

  // Sizing
  localparam int LANES = 36;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int KERNEL = 64;
  localparam int WINDOW = KERNEL + LANES - 1;
  localparam int TILES = 16;
  localparam int SAD_BITS = 14;

  // Chain buses
  localparam int KS_BITS = 11;
  localparam int OFFSET_BITS = 8;
  localparam int SAMPLE_BITS = 8;
  localparam int BEAT_SAMPLES = 4;

  // Cycles from the end-of-line beat in a tile's stream input register to its
  // own result in its result output register. The level sequencer derives the
  // gaps between levels from this figure, so the tile must keep it exactly.
  localparam int TILE_LATENCY = 24;

  // Cycles from a request at a memory wrapper's inputs to its read data
  localparam int SRAM_LATENCY = 3;

  // Coarse memory word addresses (eight envelopes a word)
  localparam int COARSE_PRE_L1 = 0;
  localparam int COARSE_PRE_L2 = 64;
  localparam int COARSE_POST_L1 = 128;
  localparam int COARSE_POST_L2 = 192;

endpackage
