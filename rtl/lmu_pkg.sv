// Tolosa-LMU constants

package lmu_pkg;

  // unit size
  localparam int NUM_SLICES = 8;
  localparam int SLICE_BITS = $clog2(NUM_SLICES);

  // trailing zero bits of NUM_SLICES
  localparam int SET_SHIFT = (NUM_SLICES % 8 == 0) ? 3 : (NUM_SLICES % 4 == 0) ? 2 : (NUM_SLICES % 2 == 0) ? 1 : 0;

  // lanes and words
  localparam int LANES = 16;
  localparam int WORD_BITS = 32;
  localparam int OFFSET_BITS = 20;
  localparam int HALF_LINE_BITS = LANES * WORD_BITS;
  localparam int BEAT_BITS = 256;
  localparam int ID_BITS = 6;

  // slice organisation
  localparam int SETS = 16;
  localparam int SET_BITS = 4;
  localparam int WAYS = 4;
  localparam int WAY_BITS = 2;
  localparam int TAG_BITS = OFFSET_BITS - SET_SHIFT - SET_BITS;
  localparam int SRAMS = 8;
  localparam int SRAM_WORDS = 128;
  localparam int SRAM_ADDR_BITS = 7;
  localparam int SRAM_DATA_BITS = 64;
  localparam int QUEUE_DEPTH = 4;

  // L2 link
  localparam int L2_ADDR_BITS = OFFSET_BITS + 1;

  // register port
  localparam int CSR_ADDR_BITS = 8;
  localparam int CSR_DATA_BITS = 32;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int CSR_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + CSR_SCAN_CHAINS;

endpackage
