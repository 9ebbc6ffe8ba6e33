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

  // Matrix starts in a partition
  // Bit d of MATRIX_BLOCK is set where a matrix must not start d cycles
  // after another one in the same partition: under 8 cycles, and where the
  // two would meet in a lane (9, 12 and 15 cycles). The row-scale unit and
  // the output-scaling units serve a matrix within 7 cycles, so they add
  // no distance of 8 or more. qrd_channel_ctrl derives the set from its
  // schedule and asserts that it equals this one. The width leaves bit 16
  // clear, since the input port scores starts up to 15 cycles on.
  localparam int MATRIX_BLOCK_W = 16;

  function automatic logic [MATRIX_BLOCK_W:1] matrix_block_set();
    logic [MATRIX_BLOCK_W:1] set;
    for (int d = 1; d <= MATRIX_BLOCK_W; d++) begin
      set[d] = d < 8 || d == 9 || d == 12 || d == 15;
    end
    return set;
  endfunction

  localparam logic [MATRIX_BLOCK_W:1] MATRIX_BLOCK = matrix_block_set();

endpackage
