// ============================================================================
// qrd_data_ctrl.sv
// Data pass schedule of one partition
// ============================================================================

module qrd_data_ctrl
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  localparam int LANES = 6,
  localparam int ROT_W = ROT_FIELD_W + MU_EXP_W
) (
  input  logic                     clk,
  input  logic                     rst,

  // Receive vector from the input register
  input  logic                     in_valid,
  input  logic [TONE_W-1:0]        in_tone,
  input  logic [SLICE_W-1:0]       in_vector,

  // Factor store
  output logic                     read_valid,
  output logic [8:0]               read_index,
  input  logic [REC_W-1:0]         read_record,
  input  logic [REC_W-1:0]         capture_record,

  // Lanes
  input  logic signed [LANE_W-1:0] lane_re [LANES],
  input  logic signed [LANE_W-1:0] lane_im [LANES],
  output logic signed [LANE_W-1:0] a_re [LANES],
  output logic signed [LANE_W-1:0] a_im [LANES],
  output logic signed [LANE_W-1:0] b_re [LANES],
  output logic signed [LANE_W-1:0] b_im [LANES],
  output logic [LANES-1:0]         a_lane,
  output logic [LANES-1:0]         b_lane,
  output logic [LANES-1:0]         swap,
  output logic [LANES-1:0]         op2,
  output logic [ROT_W-1:0]         rot [LANES],

  // Output scaling
  output logic [3:0]               scale_valid,
  output logic [G_FIELD_W-1:0]     scale_g [4],
  output logic signed [LANE_W-1:0] scale_re [4],
  output logic signed [LANE_W-1:0] scale_im [4],
  input  logic signed [OUT_W-1:0]  scaled_re [4],
  input  logic signed [OUT_W-1:0]  scaled_im [4],

  // Result
  output logic                     result_valid,
  output logic [TONE_W-1:0]        result_tone,
  output logic [SLICE_W-1:0]       result_vector
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycle 0 holds the vector in the input register and issues the read.
  // Lane r runs rotation r, op1 at FIRST + OFFSET[r] and op2 three cycles
  // later, so its two operations fall on different cycle parities.
  localparam int READ_DATA = 1;
  localparam int CAPTURED  = READ_DATA + 1;
  localparam int LEAD      = (COEF1_LAT > 1) ? COEF1_LAT : 1;

  // Every rotation word passes a register ahead of its coefficient unit, so
  // that the read data meet only the bank select in their cycle
  localparam int WORD_REG  = 1;
  localparam int FIRST     = READ_DATA + WORD_REG + LEAD;

  localparam int OFFSET [LANES] = '{0, 6, 12, 9, 15, 18};
  localparam int COLUMN [LANES] = '{0, 0, 0, 1, 1, 2};

  // Rows leave the lanes: row 0 from lane 2 op2, row 1 from lane 4 op2,
  // row 2 from lane 5 op2 and row 3 from lane 5 op1
  localparam int ROW_LANE  [4] = '{2, 4, 5, 5};
  localparam int ROW_READY [4] = '{FIRST + 18, FIRST + 21, FIRST + 24, FIRST + 21};
  localparam int SCALED    = FIRST + 24 + SCALE_OUT_LAT;
  localparam int LAST      = SCALED;

  function automatic int bits_for(int value);
    int result;
    result = 1;
    while ((1 << result) <= value) begin
      result++;
    end
    return result;
  endfunction

  function automatic int feed_at(int r);
    return FIRST + OFFSET[r] - COEF1_LAT;
  endfunction

  function automatic int prepare_at(int r);
    return FIRST + OFFSET[r] - 1;
  endfunction

  // Cycle in which the word register of lane r loads its rotation
  function automatic int load_at(int r);
    return feed_at(r) - WORD_REG;
  endfunction

  // ==========================================================================
  // Vector slots
  // ==========================================================================

  // Vectors start on every other cycle, so that op1 and op2 of a lane never
  // meet. A vector that arrives off the grid waits one cycle. The grid
  // restarts with the first vector after the lanes are empty.
  localparam int AGE_MAX = 2 * ((LAST + 1) / 2);
  localparam int AGE_W   = bits_for(AGE_MAX);

  logic [SLICE_W-1:0] waiting_vector;
  logic [TONE_W-1:0]  waiting_tone;
  logic               waiting;
  logic [AGE_W-1:0]   age;
  logic               on_grid;
  logic               start;
  logic               start_direct;
  logic [SLICE_W-1:0] start_vector;
  logic [TONE_W-1:0]  start_tone;

  assign on_grid      = ~age[0];
  assign start_direct = in_valid & on_grid;
  assign start        = start_direct | waiting;
  assign start_vector = start_direct ? in_vector : waiting_vector;
  assign start_tone   = start_direct ? in_tone : waiting_tone;

  always_ff @(posedge clk) begin
    if (in_valid && !on_grid) begin
      waiting_vector <= in_vector;
      waiting_tone   <= in_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      age     <= AGE_W'(AGE_MAX);
    end else begin
      waiting <= in_valid & ~on_grid;
      if (start) begin
        age <= AGE_W'(1);
      end else if (age != AGE_W'(AGE_MAX)) begin
        age <= age + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Vector token
  // ==========================================================================

  logic [LAST:0] token;

  assign token[0] = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      token[LAST:1] <= '0;
    end else begin
      token[LAST:1] <= token[LAST-1:0];
    end
  end

  // ==========================================================================
  // Record read
  // ==========================================================================

  assign read_valid = start;
  assign read_index = start_tone[TONE_W-1:2];

  // ==========================================================================
  // Rotation words
  // ==========================================================================

  function automatic logic [ROT_W-1:0] rotation_word(logic [REC_W-1:0] record, int r);
    return {rec_get_mu_exp(record, COLUMN[r]),
            record[REC_ROT_LSB + ROT_FIELD_W * r +: ROT_FIELD_W]};
  endfunction

  for (genvar r = 0; r < LANES; r++) begin : g_rotation

    logic [ROT_W-1:0] word;
    logic [ROT_W-1:0] word_q;

    // Rotation 0 is loaded from the read data, which are zero in every
    // cycle that follows no read. The others come from the capture
    // registers through hold registers and are gated by their own token.
    if (load_at(r) == READ_DATA) begin : g_read

      assign word = rotation_word(read_record, r);

      always_ff @(posedge clk) begin
        word_q <= word;
      end

    end else begin : g_captured

      qrd_delay #(
        .WIDTH   (ROT_W),
        .DEPTH   (load_at(r) - CAPTURED),
        .SPACING (2)
      ) u_rotation (
        .clk      (clk),
        .token    (token[CAPTURED +: ((load_at(r) > CAPTURED) ? load_at(r) - CAPTURED : 1)]),
        .in_data  (rotation_word(capture_record, r)),
        .out_data (word)
      );

      // Own copy of the load token, to keep the fan-out low
      logic loading;

      always_ff @(posedge clk) begin
        if (rst) begin
          loading <= 1'b0;
        end else begin
          loading <= token[load_at(r) - 1];
        end
      end

      always_ff @(posedge clk) begin
        word_q <= {ROT_W{loading}} & word;
      end

    end

    assign rot[r] = word_q;

    if (prepare_at(r) == feed_at(r)) begin : g_swap_with_word

      assign swap[r] = word_q[ROT_SWAP_OFF];

    end else begin : g_swap_captured

      qrd_delay #(
        .WIDTH   (1),
        .DEPTH   (prepare_at(r) - CAPTURED),
        .SPACING (2)
      ) u_swap (
        .clk      (clk),
        .token    (token[CAPTURED +: ((prepare_at(r) > CAPTURED) ? prepare_at(r) - CAPTURED : 1)]),
        .in_data  (rec_get_swap(capture_record, r)),
        .out_data (swap[r])
      );

    end

    assign op2[r] = token[prepare_at(r) + 3];

  end

  // ==========================================================================
  // Lane operands
  // ==========================================================================

  logic signed [LANE_W-1:0] y_re [4];
  logic signed [LANE_W-1:0] y_im [4];

  for (genvar row = 0; row < 4; row++) begin : g_y
    assign y_re[row] = LANE_W'(signed'(start_vector[SAMPLE_W*row +: PART_W]));
    assign y_im[row] = LANE_W'(signed'(start_vector[SAMPLE_W*row + PART_W +: PART_W]));
  end

  // Samples of the input word, brought to their lane's op1
  localparam int Y_LANE  [4] = '{0, 0, 1, 2};
  localparam int Y_DELAY [4] = '{FIRST - 1, FIRST - 1, FIRST + 5, FIRST + 11};

  logic signed [LANE_W-1:0] y_late_re [4];
  logic signed [LANE_W-1:0] y_late_im [4];

  for (genvar row = 0; row < 4; row++) begin : g_y_delay

    // Input samples are 16 bits, so only those are held
    logic [PART_W-1:0] late_re;
    logic [PART_W-1:0] late_im;

    qrd_delay #(
      .WIDTH   (2 * PART_W),
      .DEPTH   (Y_DELAY[row]),
      .SPACING (2)
    ) u_y (
      .clk      (clk),
      .token    (token[0 +: Y_DELAY[row]]),
      .in_data  ({y_re[row][PART_W-1:0], y_im[row][PART_W-1:0]}),
      .out_data ({late_re, late_im})
    );

    assign y_late_re[row] = LANE_W'(signed'(late_re));
    assign y_late_im[row] = LANE_W'(signed'(late_im));

  end

  // Row 1 after rotation 0 waits for rotation 3, row 2 after rotation 3
  // waits for rotation 5
  logic signed [LANE_W-1:0] row1_re;
  logic signed [LANE_W-1:0] row1_im;
  logic signed [LANE_W-1:0] row2_re;
  logic signed [LANE_W-1:0] row2_im;

  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (prepare_at(3) - (FIRST + OFFSET[0] + 3)),
    .SPACING (2)
  ) u_row1 (
    .clk      (clk),
    .token    (token[FIRST + OFFSET[0] + 3 +: prepare_at(3) - (FIRST + OFFSET[0] + 3)]),
    .in_data  ({lane_re[0], lane_im[0]}),
    .out_data ({row1_re, row1_im})
  );

  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (prepare_at(5) - (FIRST + OFFSET[3] + 3)),
    .SPACING (2)
  ) u_row2 (
    .clk      (clk),
    .token    (token[FIRST + OFFSET[3] + 3 +: prepare_at(5) - (FIRST + OFFSET[3] + 3)]),
    .in_data  ({lane_re[3], lane_im[3]}),
    .out_data ({row2_re, row2_im})
  );

  // Operands per lane: A is the pivot row, B the target row
  assign a_re[0] = y_late_re[0];
  assign a_im[0] = y_late_im[0];
  assign b_re[0] = y_late_re[1];
  assign b_im[0] = y_late_im[1];

  assign a_re[1] = '0;
  assign a_im[1] = '0;
  assign b_re[1] = y_late_re[2];
  assign b_im[1] = y_late_im[2];

  assign a_re[2] = '0;
  assign a_im[2] = '0;
  assign b_re[2] = y_late_re[3];
  assign b_im[2] = y_late_im[3];

  assign a_re[3] = row1_re;
  assign a_im[3] = row1_im;
  assign b_re[3] = '0;
  assign b_im[3] = '0;

  assign a_re[4] = '0;
  assign a_im[4] = '0;
  assign b_re[4] = '0;
  assign b_im[4] = '0;

  assign a_re[5] = row2_re;
  assign a_im[5] = row2_im;
  assign b_re[5] = '0;
  assign b_im[5] = '0;

  assign a_lane = 6'b010110;
  assign b_lane = 6'b111000;

  // ==========================================================================
  // Row scales and output scaling
  // ==========================================================================

  for (genvar row = 0; row < 4; row++) begin : g_scale

    logic [G_FIELD_W-1:0] g_late;

    qrd_delay #(
      .WIDTH   (G_FIELD_W),
      .DEPTH   (ROW_READY[row] - CAPTURED),
      .SPACING (2)
    ) u_g (
      .clk      (clk),
      .token    (token[CAPTURED +: ROW_READY[row] - CAPTURED]),
      .in_data  (capture_record[REC_G_LSB + G_FIELD_W * row +: G_FIELD_W]),
      .out_data (g_late)
    );

    // Inputs are zero outside their cycle, so that they join those of the
    // channel pass without a select. A copy of the token for each part keeps
    // the fan-out low.
    logic [1:0] active;

    always_ff @(posedge clk) begin
      if (rst) begin
        active <= '0;
      end else begin
        active <= {2{token[ROW_READY[row] - 1]}};
      end
    end

    assign scale_valid[row] = active[0];
    assign scale_g[row]     = {G_FIELD_W{active[0]}} & g_late;
    assign scale_re[row]    = {LANE_W{active[0]}} & lane_re[ROW_LANE[row]];
    assign scale_im[row]    = {LANE_W{active[1]}} & lane_im[ROW_LANE[row]];

    logic [2*OUT_W-1:0] z_late;

    qrd_delay #(
      .WIDTH   (2 * OUT_W),
      .DEPTH   (SCALED - (ROW_READY[row] + SCALE_OUT_LAT)),
      .SPACING (2)
    ) u_z (
      .clk      (clk),
      .token    (token[ROW_READY[row] + SCALE_OUT_LAT +:
                       ((SCALED > ROW_READY[row] + SCALE_OUT_LAT) ?
                        SCALED - (ROW_READY[row] + SCALE_OUT_LAT) : 1)]),
      .in_data  ({scaled_im[row], scaled_re[row]}),
      .out_data (z_late)
    );

    assign result_vector[SAMPLE_W*row +: SAMPLE_W] = z_late;

  end

  // ==========================================================================
  // Result
  // ==========================================================================

  qrd_delay #(
    .WIDTH   (TONE_W),
    .DEPTH   (SCALED),
    .SPACING (2)
  ) u_tone (
    .clk      (clk),
    .token    (token[0 +: SCALED]),
    .in_data  (start_tone),
    .out_data (result_tone)
  );

  assign result_valid = token[SCALED];

  // Vectors arrive at least 2 cycles apart, so a waiting vector has started
  // before the next one arrives
  vector_interval : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    in_valid |-> !waiting);

endmodule
