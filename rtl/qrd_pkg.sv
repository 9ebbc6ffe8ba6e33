// ============================================================================
// qrd_pkg.sv
// Shared sizes and stream field positions
// ============================================================================

package qrd_pkg;

  // Stream sizes
  localparam int BEAT_W      = 256;
  localparam int SAMPLE_W    = 32;
  localparam int PART_W      = 16;
  localparam int SIDE_W      = 24;
  localparam int TONES       = 2048;
  localparam int TONE_W      = 11;
  localparam int PARTS       = 4;
  localparam int PART_TONES  = 512;

  // Beat kinds
  localparam logic KIND_CHANNEL = 1'b0;
  localparam logic KIND_DATA    = 1'b1;

  // Output sideband fields
  localparam int SIDE_TONE_LSB  = 0;
  localparam int SIDE_KIND_BIT  = 11;
  localparam int SIDE_ORDER_LSB = 12;
  localparam int SIDE_FIRST_BIT = 17;

  // Factor store
  localparam int REC_W        = 384;
  localparam int SLICE_W      = 128;
  localparam int SLICES       = 3;
  localparam int BANKS        = 2;
  localparam int MACROS       = 6;
  localparam int SRAM_ADDR_W  = 8;

  // Partition output queue and credits
  localparam int QUEUE_DEPTH  = 24;

  // Scan chains
  localparam int PART_CHAINS  = 12;
  localparam int SPINE_CHAINS = 6;
  localparam int TOP_CHAINS   = SPINE_CHAINS + PARTS * PART_CHAINS;

  // Register ring
  localparam int RING_W       = 8;
  localparam int RING_ID_W    = 3;

  // Self-test patterns
  localparam int BIST_PAT_W   = 2;

endpackage
