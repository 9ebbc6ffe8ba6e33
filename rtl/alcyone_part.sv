// ============================================================================
// alcyone_part.sv
// Partition: channel and data passes of every fourth tone
// ============================================================================

module alcyone_part
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic                    in_kind,
  input  logic                    in_half,
  input  logic [TONE_W-1:0]       in_tone,
  input  logic [BEAT_W-1:0]       in_data,

  output logic                    out_valid,
  output logic                    out_kind,
  output logic [TONE_W-1:0]       out_tone,
  output logic [ORDER_W-1:0]      out_order,
  output logic [BEAT_W-1:0]       out_data,
  input  logic                    out_ready,

  input  logic                    bist_mode,
  input  logic                    bist_clear,
  input  logic                    bist_valid,
  input  logic                    bist_write,
  input  logic [SRAM_ADDR_W-1:0]  bist_addr,
  input  logic [BIST_PAT_W-1:0]   bist_pattern,

  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic [RING_ID_W-1:0]    ring_id,
  input  logic [RING_W-1:0]       ring_in,
  output logic [RING_W-1:0]       ring_out,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out
);

  localparam int LANES   = 6;
  localparam int ROT_W   = ROT_FIELD_W + MU_EXP_W;
  localparam int ENTRY_W = 1 + TONE_W + ORDER_W + BEAT_W;

  // ==========================================================================
  // Reset distribution
  // ==========================================================================

  // One register stage spreads the core reset over the partition. The input
  // valid register takes the port directly, so that a word in the first
  // cycle after the release is kept.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic              in_valid_q;
  logic              in_kind_q;
  logic              in_half_q;
  logic [TONE_W-1:0] in_tone_q;
  logic [BEAT_W-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_kind_q <= in_kind;
    in_half_q <= in_half;
    in_tone_q <= in_tone;
    in_data_q <= in_data;
  end

  // The lanes never hold matrices and vectors at once, so one register
  // selects the lane operands of the whole pass. A vector takes the lanes
  // on arrival. A matrix takes them only in the cycle ahead of its first
  // lane operation, 30 cycles after its start, so it may follow the last
  // vector of a symbol at once, whose lane operations end 24 cycles after
  // its own start.
  logic pass_data;
  logic lanes_due;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      pass_data <= KIND_CHANNEL;
    end else if (in_valid_q && in_kind_q == KIND_DATA) begin
      pass_data <= KIND_DATA;
    end else if (lanes_due) begin
      pass_data <= KIND_CHANNEL;
    end
  end

  // ==========================================================================
  // Channel pass
  // ==========================================================================

  logic signed [LANE_W-1:0]  lane_re [LANES];
  logic signed [LANE_W-1:0]  lane_im [LANES];

  logic signed [LANE_W-1:0]  channel_a_re [LANES];
  logic signed [LANE_W-1:0]  channel_a_im [LANES];
  logic signed [LANE_W-1:0]  channel_b_re [LANES];
  logic signed [LANE_W-1:0]  channel_b_im [LANES];
  logic [LANES-1:0]          channel_a_own;
  logic [LANES-1:0]          channel_swap;
  logic [LANES-1:0]          channel_op2;
  logic [ROT_W-1:0]          channel_rot [LANES];

  logic [3:0]                channel_scale_valid;
  logic [G_FIELD_W-1:0]      channel_scale_g [4];
  logic signed [LANE_W-1:0]  channel_scale_re [4];
  logic signed [LANE_W-1:0]  channel_scale_im [4];

  logic signed [OUT_W-1:0]   scaled_re [4];
  logic signed [OUT_W-1:0]   scaled_im [4];

  logic [SLICES-1:0]         write_valid;
  logic [8:0]                write_index [SLICES];
  logic [SLICE_W-1:0]        write_data [SLICES];

  logic                      matrix_valid;
  logic [TONE_W-1:0]         matrix_tone;
  logic [ORDER_W-1:0]        matrix_order;
  logic [BEAT_W-1:0]         matrix_data;

  qrd_channel_ctrl u_channel (
    .clk           (clk),
    .rst           (rst_local),
    .in_valid      (in_valid_q & (in_kind_q == KIND_CHANNEL)),
    .in_half       (in_half_q),
    .in_tone       (in_tone_q),
    .in_data       (in_data_q),
    .lane_re       (lane_re),
    .lane_im       (lane_im),
    .lanes_due     (lanes_due),
    .a_re          (channel_a_re),
    .a_im          (channel_a_im),
    .b_re          (channel_b_re),
    .b_im          (channel_b_im),
    .a_own         (channel_a_own),
    .swap          (channel_swap),
    .op2           (channel_op2),
    .rot           (channel_rot),
    .scale_valid   (channel_scale_valid),
    .scale_g       (channel_scale_g),
    .scale_re      (channel_scale_re),
    .scale_im      (channel_scale_im),
    .scaled_re     (scaled_re),
    .scaled_im     (scaled_im),
    .write_valid   (write_valid),
    .write_index   (write_index),
    .write_data    (write_data),
    .result_valid  (matrix_valid),
    .result_tone   (matrix_tone),
    .result_order  (matrix_order),
    .result_matrix (matrix_data)
  );

  // ==========================================================================
  // Data pass
  // ==========================================================================

  logic                      read_valid;
  logic [8:0]                read_index;
  logic [REC_W-1:0]          read_record;
  logic [REC_W-1:0]          capture_record;

  logic signed [LANE_W-1:0]  data_a_re [LANES];
  logic signed [LANE_W-1:0]  data_a_im [LANES];
  logic signed [LANE_W-1:0]  data_b_re [LANES];
  logic signed [LANE_W-1:0]  data_b_im [LANES];
  logic [LANES-1:0]          data_a_lane;
  logic [LANES-1:0]          data_b_lane;
  logic [LANES-1:0]          data_swap;
  logic [LANES-1:0]          data_op2;
  logic [ROT_W-1:0]          data_rot [LANES];

  logic [3:0]                data_scale_valid;
  logic [G_FIELD_W-1:0]      data_scale_g [4];
  logic signed [LANE_W-1:0]  data_scale_re [4];
  logic signed [LANE_W-1:0]  data_scale_im [4];

  logic                      vector_valid;
  logic [TONE_W-1:0]         vector_tone;
  logic [SLICE_W-1:0]        vector_data;

  qrd_data_ctrl u_data (
    .clk            (clk),
    .rst            (rst_local),
    .in_valid       (in_valid_q & (in_kind_q == KIND_DATA)),
    .in_tone        (in_tone_q),
    .in_vector      (in_data_q[SLICE_W-1:0]),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_record    (read_record),
    .capture_record (capture_record),
    .lane_re        (lane_re),
    .lane_im        (lane_im),
    .a_re           (data_a_re),
    .a_im           (data_a_im),
    .b_re           (data_b_re),
    .b_im           (data_b_im),
    .a_lane         (data_a_lane),
    .b_lane         (data_b_lane),
    .swap           (data_swap),
    .op2            (data_op2),
    .rot            (data_rot),
    .scale_valid    (data_scale_valid),
    .scale_g        (data_scale_g),
    .scale_re       (data_scale_re),
    .scale_im       (data_scale_im),
    .scaled_re      (scaled_re),
    .scaled_im      (scaled_im),
    .result_valid   (vector_valid),
    .result_tone    (vector_tone),
    .result_vector  (vector_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  qrd_lane_array u_lanes (
    .clk           (clk),
    .rst           (rst_local),
    .pass_data     (pass_data),
    .channel_a_re  (channel_a_re),
    .channel_a_im  (channel_a_im),
    .channel_b_re  (channel_b_re),
    .channel_b_im  (channel_b_im),
    .channel_a_own (channel_a_own),
    .channel_swap  (channel_swap),
    .channel_op2   (channel_op2),
    .data_a_re     (data_a_re),
    .data_a_im     (data_a_im),
    .data_b_re     (data_b_re),
    .data_b_im     (data_b_im),
    .data_a_lane   (data_a_lane),
    .data_b_lane   (data_b_lane),
    .data_swap     (data_swap),
    .data_op2      (data_op2),
    .channel_rot   (channel_rot),
    .data_rot      (data_rot),
    .out_re        (lane_re),
    .out_im        (lane_im)
  );

  // ==========================================================================
  // Output scaling, shared by both passes
  // ==========================================================================

  // Each pass drives zero outside its own cycles, so the inputs are joined
  // without a select ahead of the multipliers
  for (genvar u = 0; u < 4; u++) begin : g_scale

    logic [G_FIELD_W-1:0] g;

    assign g = data_scale_g[u] | channel_scale_g[u];

    qrd_scale_out u_scale_out (
      .clk       (clk),
      .rst       (rst_local),
      .in_valid  (data_scale_valid[u] | channel_scale_valid[u]),
      .in_g_re   (g[G_RE_OFF +: G_MANT_W]),
      .in_g_im   (g[G_IM_OFF +: G_MANT_W]),
      .in_g_exp  (g[G_EXP_OFF +: G_EXP_W]),
      .in_re     (data_scale_re[u] | channel_scale_re[u]),
      .in_im     (data_scale_im[u] | channel_scale_im[u]),
      .out_valid (),
      .out_re    (scaled_re[u]),
      .out_im    (scaled_im[u])
    );

  end

  // ==========================================================================
  // Factor store and self-test
  // ==========================================================================

  logic                           bist_mode_q;
  logic                           bist_clear_q;
  logic                           bist_valid_q;
  logic                           bist_write_q;
  logic [SRAM_ADDR_W-1:0]         bist_addr_q;
  logic [BIST_PAT_W-1:0]          bist_pattern_q;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      bist_mode_q  <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_valid_q <= 1'b0;
    end else begin
      bist_mode_q  <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_valid_q <= bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    bist_write_q   <= bist_write;
    bist_addr_q    <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  logic                           collar_ce;
  logic                           collar_we;
  logic [SRAM_ADDR_W-1:0]         collar_addr;
  logic [SLICE_W-1:0]             collar_wdata;
  logic [MACROS-1:0][SLICE_W-1:0] capture;
  logic [MACROS-1:0]              fail;

  qrd_factor_store u_store (
    .clk            (clk),
    .rst            (rst_local),
    .write_valid    (write_valid),
    .write_index    (write_index),
    .write_data     (write_data),
    .read_valid     (read_valid),
    .read_index     (read_index),
    .read_record    (read_record),
    .capture_record (capture_record),
    .access_hold    (scan_en),
    .bist_mode      (bist_mode_q),
    .bist_ce        (collar_ce),
    .bist_we        (collar_we),
    .bist_addr      (collar_addr),
    .bist_wdata     (collar_wdata),
    .capture        (capture)
  );

  qrd_bist_compare #(
    .MACROS (MACROS)
  ) u_bist (
    .clk          (clk),
    .rst          (rst_local),
    .bist_mode    (bist_mode_q),
    .bist_clear   (bist_clear_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .collar_ce    (collar_ce),
    .collar_we    (collar_we),
    .collar_addr  (collar_addr),
    .collar_wdata (collar_wdata),
    .capture      (capture),
    .fail         (fail)
  );

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic               push_valid;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W-1:0] out_entry;

  // A matrix and a vector never finish in the same cycle
  assign push_valid = matrix_valid | vector_valid;
  assign push_entry = matrix_valid ?
                      {KIND_CHANNEL, matrix_tone, matrix_order, matrix_data} :
                      {KIND_DATA, vector_tone, ORDER_W'(0), BEAT_W'(vector_data)};

  qrd_out_queue #(
    .DEPTH  (QUEUE_DEPTH),
    .WIDTH  (ENTRY_W),
    .SIDE_W (ENTRY_W - BEAT_W)
  ) u_queue (
    .clk        (clk),
    .rst        (rst_local),
    .push_valid (push_valid),
    .push_data  (push_entry),
    .ready_in   (out_ready),
    .out_valid  (out_valid),
    .out_data   (out_entry),
    .count      ()
  );

  assign {out_kind, out_tone, out_order, out_data} = out_entry;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [MACROS-1:0] fail_ring;
  logic [2:0]        ring_addr;

  qrd_sync #(
    .WIDTH  (MACROS),
    .STAGES (2)
  ) u_fail_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (fail),
    .q   (fail_ring)
  );

  // Register 0 is FAIL, every other address reads 0
  qrd_ring_node u_ring (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   (ring_id),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_addr  (ring_addr),
    .reg_write (),
    .reg_wdata (),
    .reg_rdata ((ring_addr == 3'd0) ? RING_W'(fail_ring) : '0)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement
  assign scan_out = '0;

  one_result : assert property (@(posedge clk) disable iff (rst_local !== 1'b0)
    !(matrix_valid && vector_valid));

  lanes_one_pass : assert property (@(posedge clk) disable iff (rst_local !== 1'b0)
    pass_data == KIND_DATA ? !(|channel_op2 || |channel_a_own) : !(|data_op2));

endmodule
