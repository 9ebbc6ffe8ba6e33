// ============================================================================
// alcyone_top.sv
// Alcyone-QRD top level, spine and four partitions
// ============================================================================

module alcyone_top
  import qrd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Estimator stream, south edge
  input  logic [BEAT_W-1:0]     in_data,
  input  logic                  in_kind,
  input  logic                  in_first,
  input  logic                  in_valid,
  output logic                  in_ready,

  // Detector stream, north edge
  output logic [BEAT_W-1:0]     out_data,
  output logic [SIDE_W-1:0]     out_side,
  output logic                  out_valid,
  input  logic                  out_ready,

  // Register ring
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [RING_W-1:0]     ring_in,
  output logic [RING_W-1:0]     ring_out,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // --------------------------------------------------------------------------
  // Resets and clock gates
  // --------------------------------------------------------------------------

  logic             core_rst;
  logic             merge_rst;
  logic [PARTS-1:0] part_rst;
  logic             ring_rst;
  logic [PARTS-1:0] part_ring_rst;
  logic             core_released;
  logic             gate_override;
  logic [PARTS-1:0] part_busy;
  logic [PARTS-1:0] part_clk;
  logic             gate_en;
  logic             bist_active;

  qrd_reset_tree #(
    .PARTS (PARTS)
  ) u_reset_tree (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .core_rst      (core_rst),
    .merge_rst     (merge_rst),
    .part_rst      (part_rst),
    .ring_rst      (ring_rst),
    .part_ring_rst (part_ring_rst),
    .core_released (core_released),
    .gate_override (gate_override)
  );

  qrd_root_gates #(
    .PARTS (PARTS)
  ) u_root_gates (
    .clk           (clk),
    .rst           (core_rst),
    .part_busy     (part_busy),
    .bist_active   (bist_active),
    .gate_en       (gate_en),
    .gate_override (gate_override),
    .test_mode     (test_mode),
    .part_clk      (part_clk)
  );

  // --------------------------------------------------------------------------
  // Input port and taps
  // --------------------------------------------------------------------------

  logic [PARTS-1:0]    tap_valid;
  logic                tap_kind;
  logic                tap_half;
  logic [TONE_W-3:0]   tap_tone_high;
  logic [PARTS-1:0][1:0] tap_tone_low;
  logic [BEAT_W/2-1:0] tap_data_high;
  logic [BEAT_W/2-1:0] tap_data_low;
  logic [BEAT_W/2-1:0] tap_data_odd;
  logic [PARTS-1:0]    credit_return;
  logic                port_idle;
  logic                bist_hold;
  logic                bist_finish;

  qrd_in_port u_in_port (
    .clk           (clk),
    .rst           (core_rst),
    .released      (core_released),
    .bist_hold     (bist_hold),
    .bist_run      (bist_active),
    .bist_end      (bist_finish),
    .in_data       (in_data),
    .in_kind       (in_kind),
    .in_first      (in_first),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .tap_valid     (tap_valid),
    .tap_kind      (tap_kind),
    .tap_half      (tap_half),
    .tap_tone_high (tap_tone_high),
    .tap_tone_low  (tap_tone_low),
    .tap_data_high (tap_data_high),
    .tap_data_low  (tap_data_low),
    .tap_data_odd  (tap_data_odd),
    .credit_return (credit_return),
    .part_busy     (part_busy),
    .idle          (port_idle)
  );

  // North input station at mid-height
  localparam int TAP_W = 2 + (TONE_W - 2) + 4 + 3 * BEAT_W / 2;

  logic [1:0]          north_valid;
  logic                north_kind;
  logic                north_half;
  logic [TONE_W-3:0]   north_tone_high;
  logic [1:0][1:0]     north_tone_low;
  logic [BEAT_W/2-1:0] north_data_high;
  logic [BEAT_W/2-1:0] north_data_low;
  logic [BEAT_W/2-1:0] north_data_odd;

  qrd_station #(
    .WIDTH  (TAP_W),
    .VALIDS (2)
  ) u_station_north_in (
    .clk       (clk),
    .rst       (core_rst),
    .in_valid  (tap_valid[3:2]),
    .in_data   ({tap_kind, tap_half, tap_tone_high, tap_tone_low[3:2], tap_data_high, tap_data_low,
                 tap_data_odd}),
    .out_valid (north_valid),
    .out_data  ({north_kind, north_half, north_tone_high, north_tone_low, north_data_high, north_data_low,
                 north_data_odd})
  );

  // Partition inputs, even copies take the beat as it is and odd copies the
  // other vector in the low half. The spine gives each partition the low
  // bits of its tone, which follow the pass's rotation.
  logic [PARTS-1:0]              part_in_valid;
  logic [PARTS-1:0]              part_in_kind;
  logic [PARTS-1:0]              part_in_half;
  logic [PARTS-1:0][TONE_W-1:0]  part_in_tone;
  logic [PARTS-1:0][BEAT_W-1:0]  part_in_data;

  assign part_in_valid = {north_valid, tap_valid[1:0]};
  assign part_in_kind = {north_kind, north_kind, tap_kind, tap_kind};
  assign part_in_half = {north_half, north_half, tap_half, tap_half};
  assign part_in_tone[0] = {tap_tone_high, tap_tone_low[0]};
  assign part_in_tone[1] = {tap_tone_high, tap_tone_low[1]};
  assign part_in_tone[2] = {north_tone_high, north_tone_low[0]};
  assign part_in_tone[3] = {north_tone_high, north_tone_low[1]};
  assign part_in_data[0] = {tap_data_high, tap_data_low};
  assign part_in_data[1] = {tap_data_high, tap_data_odd};
  assign part_in_data[2] = {north_data_high, north_data_low};
  assign part_in_data[3] = {north_data_high, north_data_odd};

  // --------------------------------------------------------------------------
  // Self-test controller
  // --------------------------------------------------------------------------

  logic                   bist_start;
  logic                   bist_mode;
  logic                   bist_clear;
  logic                   bist_valid;
  logic                   bist_write;
  logic [SRAM_ADDR_W-1:0] bist_addr;
  logic [BIST_PAT_W-1:0]  bist_pattern;
  logic                   bist_done;
  logic                   bist_started;
  logic [15:0]            bist_cycles;

  qrd_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst          (core_rst),
    .start        (bist_start),
    .idle         (port_idle),
    .hold         (bist_hold),
    .active       (bist_active),
    .finish       (bist_finish),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .done         (bist_done),
    .started      (bist_started),
    .cycles       (bist_cycles)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [PARTS-1:0]              part_out_valid;
  logic [PARTS-1:0]              part_out_kind;
  logic [PARTS-1:0][TONE_W-1:0]  part_out_tone;
  logic [PARTS-1:0][4:0]         part_out_order;
  logic [PARTS-1:0][BEAT_W-1:0]  part_out_data;
  logic [PARTS-1:0]              part_ready;
  logic [RING_W-1:0]             ring_head;
  logic [RING_W-1:0]             ring_part0;
  logic [RING_W-1:0]             ring_part2;
  logic [RING_W-1:0]             ring_part3;
  logic [RING_W-1:0]             ring_part1;

  // South-west, ring node 1
  alcyone_part u_part0 (
    .clk          (part_clk[0]),
    .rst          (part_rst[0]),
    .in_valid     (part_in_valid[0]),
    .in_kind      (part_in_kind[0]),
    .in_half      (part_in_half[0]),
    .in_tone      (part_in_tone[0]),
    .in_data      (part_in_data[0]),
    .out_valid    (part_out_valid[0]),
    .out_kind     (part_out_kind[0]),
    .out_tone     (part_out_tone[0]),
    .out_order    (part_out_order[0]),
    .out_data     (part_out_data[0]),
    .out_ready    (part_ready[0]),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .ring_clk     (ring_clk),
    .ring_rst     (part_ring_rst[0]),
    .ring_id      (3'd1),
    .ring_in      (ring_head),
    .ring_out     (ring_part0),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[SPINE_CHAINS + 0 * PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[SPINE_CHAINS + 0 * PART_CHAINS +: PART_CHAINS])
  );

  // South-east, ring node 4
  alcyone_part u_part1 (
    .clk          (part_clk[1]),
    .rst          (part_rst[1]),
    .in_valid     (part_in_valid[1]),
    .in_kind      (part_in_kind[1]),
    .in_half      (part_in_half[1]),
    .in_tone      (part_in_tone[1]),
    .in_data      (part_in_data[1]),
    .out_valid    (part_out_valid[1]),
    .out_kind     (part_out_kind[1]),
    .out_tone     (part_out_tone[1]),
    .out_order    (part_out_order[1]),
    .out_data     (part_out_data[1]),
    .out_ready    (part_ready[1]),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .ring_clk     (ring_clk),
    .ring_rst     (part_ring_rst[1]),
    .ring_id      (3'd4),
    .ring_in      (ring_part3),
    .ring_out     (ring_part1),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[SPINE_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[SPINE_CHAINS + 1 * PART_CHAINS +: PART_CHAINS])
  );

  // North-west, ring node 2
  alcyone_part u_part2 (
    .clk          (part_clk[2]),
    .rst          (part_rst[2]),
    .in_valid     (part_in_valid[2]),
    .in_kind      (part_in_kind[2]),
    .in_half      (part_in_half[2]),
    .in_tone      (part_in_tone[2]),
    .in_data      (part_in_data[2]),
    .out_valid    (part_out_valid[2]),
    .out_kind     (part_out_kind[2]),
    .out_tone     (part_out_tone[2]),
    .out_order    (part_out_order[2]),
    .out_data     (part_out_data[2]),
    .out_ready    (part_ready[2]),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .ring_clk     (ring_clk),
    .ring_rst     (part_ring_rst[2]),
    .ring_id      (3'd2),
    .ring_in      (ring_part0),
    .ring_out     (ring_part2),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[SPINE_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[SPINE_CHAINS + 2 * PART_CHAINS +: PART_CHAINS])
  );

  // North-east, ring node 3
  alcyone_part u_part3 (
    .clk          (part_clk[3]),
    .rst          (part_rst[3]),
    .in_valid     (part_in_valid[3]),
    .in_kind      (part_in_kind[3]),
    .in_half      (part_in_half[3]),
    .in_tone      (part_in_tone[3]),
    .in_data      (part_in_data[3]),
    .out_valid    (part_out_valid[3]),
    .out_kind     (part_out_kind[3]),
    .out_tone     (part_out_tone[3]),
    .out_order    (part_out_order[3]),
    .out_data     (part_out_data[3]),
    .out_ready    (part_ready[3]),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .ring_clk     (ring_clk),
    .ring_rst     (part_ring_rst[3]),
    .ring_id      (3'd3),
    .ring_in      (ring_part2),
    .ring_out     (ring_part3),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[SPINE_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out     (scan_out[SPINE_CHAINS + 3 * PART_CHAINS +: PART_CHAINS])
  );

  // Spine chains are stitched after placement
  assign scan_out[SPINE_CHAINS-1:0] = '0;

  // --------------------------------------------------------------------------
  // Result path and merge
  // --------------------------------------------------------------------------

  // The south results pass one station at mid-height, so every tone sees the
  // same depth and the merge is a fixed interleave.
  localparam int WORD_W = 1 + TONE_W + 5 + BEAT_W;

  logic [PARTS-1:0]              word_valid;
  logic [PARTS-1:0]              word_kind;
  logic [PARTS-1:0][TONE_W-1:0]  word_tone;
  logic [PARTS-1:0][4:0]         word_order;
  logic [PARTS-1:0][BEAT_W-1:0]  word_data;
  logic [PARTS-1:0]              word_pending;

  for (genvar p = 0; p < 2; p++) begin : g_south_return
    qrd_station #(
      .WIDTH  (WORD_W),
      .VALIDS (1)
    ) u_station_return (
      .clk       (clk),
      .rst       (core_rst),
      .in_valid  (part_out_valid[p]),
      .in_data   ({part_out_kind[p], part_out_tone[p], part_out_order[p], part_out_data[p]}),
      .out_valid (word_valid[p]),
      .out_data  ({word_kind[p], word_tone[p], word_order[p], word_data[p]})
    );
  end

  assign word_valid[3:2] = part_out_valid[3:2];
  assign word_kind[3:2] = part_out_kind[3:2];
  assign word_tone[3:2] = part_out_tone[3:2];
  assign word_order[3:2] = part_out_order[3:2];
  assign word_data[3:2] = part_out_data[3:2];
  assign word_pending = {2'b00, word_valid[1:0]};

  // Unit order, taken from the tap: one entry per matrix at its half 0,
  // naming its partition, and one per vector beat, naming the partition of
  // the lower vector. The upper vector is always in the next partition,
  // mod 4: 0011 names 0, 0110 names 1, 1100 names 2 and 1001 names 3.
  logic       unit_push;
  logic [1:0] unit_part;

  assign unit_push = |tap_valid && (tap_kind == KIND_DATA || !tap_half);
  assign unit_part = tap_kind == KIND_CHANNEL
                   ? {tap_valid[2] | tap_valid[3], tap_valid[1] | tap_valid[3]}
                   : {tap_valid[3], (tap_valid[1] & tap_valid[2]) | (tap_valid[3] & tap_valid[0])};

  qrd_merge u_merge (
    .clk           (clk),
    .rst           (merge_rst),
    .word_valid    (word_valid),
    .word_kind     (word_kind),
    .word_tone     (word_tone),
    .word_order    (word_order),
    .word_data     (word_data),
    .word_pending  (word_pending),
    .part_ready    (part_ready),
    .credit_return (credit_return),
    .unit_push     (unit_push),
    .unit_kind     (tap_kind),
    .unit_part     (unit_part),
    .out_data      (out_data),
    .out_side      (out_side),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  qrd_ring_spine u_ring_spine (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .clk          (clk),
    .rst          (core_rst),
    .ring_in      (ring_in),
    .head_out     (ring_head),
    .tail_in      (ring_part1),
    .ring_out     (ring_out),
    .bist_done    (bist_done),
    .bist_started (bist_started),
    .core_ready   (core_released),
    .bist_cycles  (bist_cycles),
    .bist_start   (bist_start),
    .gate_en      (gate_en)
  );

endmodule
