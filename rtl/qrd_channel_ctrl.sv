// ============================================================================
// qrd_channel_ctrl.sv
// Channel pass schedule of one partition
// ============================================================================

module qrd_channel_ctrl
  import qrd_pkg::*;
  import qrd_arith_pkg::*;
#(
  localparam int LANES = 6,
  localparam int ROT_W = ROT_FIELD_W + MU_EXP_W
) (
  input  logic                     clk,
  input  logic                     rst,

  // Matrix halves from the input register
  input  logic                     in_valid,
  input  logic                     in_half,
  input  logic [TONE_W-1:0]        in_tone,
  input  logic [BEAT_W-1:0]        in_data,

  // Lanes
  input  logic signed [LANE_W-1:0] lane_re [LANES],
  input  logic signed [LANE_W-1:0] lane_im [LANES],
  output logic                     lanes_due,
  output logic signed [LANE_W-1:0] a_re [LANES],
  output logic signed [LANE_W-1:0] a_im [LANES],
  output logic signed [LANE_W-1:0] b_re [LANES],
  output logic signed [LANE_W-1:0] b_im [LANES],
  output logic [LANES-1:0]         a_own,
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

  // Factor store writes, one per slice
  output logic [SLICES-1:0]        write_valid,
  output logic [8:0]               write_index [SLICES],
  output logic [SLICE_W-1:0]       write_data [SLICES],

  // Result
  output logic                     result_valid,
  output logic [TONE_W-1:0]        result_tone,
  output logic [ORDER_W-1:0]       result_order,
  output logic [BEAT_W-1:0]        result_matrix
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Cycle 0 holds the second half of the matrix in the input register. The
  // boundary unit of column k starts when the lanes have produced the
  // column, and the lanes of column k start one cycle after its boundary
  // unit, when the first coefficient leaves the coefficient unit.
  localparam int LEAD     = (COEF1_LAT > 1) ? COEF1_LAT : 1;
  localparam int SORTED   = NORM_SORT_LAT;
  localparam int B0_IN    = SORTED;
  localparam int B0_OUT   = B0_IN + BOUNDARY_LAT;
  localparam int FIRST0   = B0_OUT + LEAD;
  localparam int B1_IN    = FIRST0 + 15;
  localparam int B1_OUT   = B1_IN + BOUNDARY_LAT;
  localparam int FIRST1   = B1_OUT + LEAD;
  localparam int B2_IN    = FIRST1 + 9;
  localparam int B2_OUT   = B2_IN + BOUNDARY_LAT;
  localparam int FIRST2   = B2_OUT + LEAD;
  localparam int B3_IN    = FIRST2 + 3;
  localparam int B3_OUT   = B3_IN + BOUNDARY_LAST_LAT;

  localparam int BOUNDARY_IN  [4] = '{B0_IN, B1_IN, B2_IN, B3_IN};
  localparam int BOUNDARY_OUT [4] = '{B0_OUT, B1_OUT, B2_OUT, B3_OUT};
  localparam int FIRST        [3] = '{FIRST0, FIRST1, FIRST2};

  // One row-scale unit serves the four rows, each on its own cycle of the
  // matrix interval. Row 3 ends the matrix, so it goes first and never
  // waits, and each other row waits ROW_HOLD cycles and then for the next
  // free cycle. The holds bring rows 0 and 1 to the cycles just after row
  // 2, so that the unit serves a matrix within 7 cycles and output-scaling
  // units 0 and 1 take their two rows 1 cycle apart. Two matrices then
  // meet in a shared unit only in the lanes, at most 15 cycles apart, and
  // a late matrix waits at most 1 cycle (see Matrix slots below). Rows 0
  // and 1 are still scaled by cycle DONE, so the holds add no cycle to the
  // matrix.
  localparam int ROW_HOLD [4] = '{78, 39, 3, 0};

  function automatic int row_scale_start(int k);
    int         start [4];
    logic [7:0] used;
    used = '0;
    for (int row = 3; row >= 0; row--) begin
      start[row] = BOUNDARY_OUT[row] + ROW_HOLD[row];
      for (int step = 0; step < 8; step++) begin
        if (used[start[row] % 8]) begin
          start[row]++;
        end
      end
      used[start[row] % 8] = 1'b1;
    end
    return start[k];
  endfunction

  localparam int ROW_SCALE_IN [4] = '{row_scale_start(0), row_scale_start(1),
                                      row_scale_start(2), row_scale_start(3)};
  localparam int ROW_SCALED   [4] = '{ROW_SCALE_IN[0] + ROW_SCALE_LAT,
                                      ROW_SCALE_IN[1] + ROW_SCALE_LAT,
                                      ROW_SCALE_IN[2] + ROW_SCALE_LAT,
                                      ROW_SCALE_IN[3] + ROW_SCALE_LAT};

  // Row k leaves the lanes final with the last op2 of its column
  localparam int ROW_FINAL [3] = '{FIRST0 + 18, FIRST1 + 12, FIRST2 + 6};

  function automatic int later(int first, int second);
    return (first > second) ? first : second;
  endfunction

  // A scaling unit shared by two rows must see them in different cycles
  // modulo the matrix interval of 8
  function automatic int apart(int start, int other);
    return ((start % 8) == (other % 8)) ? start + 1 : start;
  endfunction

  localparam int SCALE0 = later(ROW_SCALED[0], ROW_FINAL[0]);
  localparam int SCALE1 = apart(later(ROW_SCALED[1], ROW_FINAL[1]), SCALE0);
  localparam int SCALE2 = apart(later(ROW_SCALED[2], ROW_FINAL[2]), SCALE0);
  localparam int SCALE_AT [3] = '{SCALE0, SCALE1, SCALE2};

  localparam int DONE = later(ROW_SCALED[3], later(SCALE0, later(SCALE1, SCALE2)) + SCALE_OUT_LAT);

  // Width of a token slice for a delay line
  function automatic int span(int delay);
    return (delay > 0) ? delay : 1;
  endfunction

  // ==========================================================================
  // Record events
  // ==========================================================================

  // Fields are written when their unit produces them: the order with the
  // sort, the rotations and exponent of column c with its boundary unit, the
  // row scale of row k with its row-scale unit. A slice is written when its
  // last field is there.
  localparam int EVENT_ORDER = 0;
  localparam int EVENT_COLUMN = 1;
  localparam int EVENT_ROW = 4;
  localparam int EVENTS = 8;

  localparam int ROTATION_COLUMN [ROTATIONS] = '{0, 0, 0, 1, 1, 2};
  localparam int COLUMN_FIRST    [3]         = '{0, 3, 5};

  function automatic int event_time(int index);
    if (index == EVENT_ORDER) begin
      return SORTED;
    end
    if (index < EVENT_ROW) begin
      return BOUNDARY_OUT[index - EVENT_COLUMN];
    end
    return ROW_SCALED[index - EVENT_ROW];
  endfunction

  function automatic int bit_event(int position);
    for (int r = 0; r < ROTATIONS; r++) begin
      if (position >= REC_ROT_LSB + ROT_FIELD_W * r &&
          position < REC_ROT_LSB + ROT_FIELD_W * (r + 1)) begin
        return EVENT_COLUMN + ROTATION_COLUMN[r];
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (position >= REC_MU_EXP_LSB + MU_EXP_W * c &&
          position < REC_MU_EXP_LSB + MU_EXP_W * (c + 1)) begin
        return EVENT_COLUMN + c;
      end
    end
    for (int k = 0; k < COLUMNS; k++) begin
      if (position >= REC_G_LSB + G_FIELD_W * k &&
          position < REC_G_LSB + G_FIELD_W * (k + 1)) begin
        return EVENT_ROW + k;
      end
    end
    if (position >= REC_ORDER_LSB && position < REC_ORDER_LSB + ORDER_W) begin
      return EVENT_ORDER;
    end
    return -1;
  endfunction

  function automatic int write_at(int slice);
    int result;
    result = 0;
    for (int position = SLICE_W * slice; position < SLICE_W * (slice + 1); position++) begin
      if (bit_event(position) >= 0) begin
        result = later(result, event_time(bit_event(position)));
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Matrix slots
  // ==========================================================================

  // Two matrices meet in a shared unit when they start as far apart as two
  // uses of that unit by one matrix: the operations of a lane, three cycles
  // apart, the four rows entering the row-scale unit, and the two rows of
  // output-scaling units 0 (rows 0 and 1) and 1 (rows 0 and 2). Every other
  // unit and hold register serves a matrix for at most 8 cycles.
  localparam int MEET_MAX = 255;

  function automatic logic [MEET_MAX:1] meeting_set();
    logic [MEET_MAX:1] meet;
    int                lane_first [LANES];
    int                lane_ops   [LANES];
    lane_first = '{FIRST0, FIRST0, FIRST0, FIRST1, FIRST1, FIRST2};
    lane_ops   = '{6, 6, 6, 4, 4, 2};
    meet = '0;
    for (int r = 0; r < LANES; r++) begin
      for (int i = 0; i < lane_ops[r]; i++) begin
        for (int j = i + 1; j < lane_ops[r]; j++) begin
          meet[3 * (j - i)] = 1'b1;
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        meet[(ROW_SCALE_IN[b] > ROW_SCALE_IN[a]) ? ROW_SCALE_IN[b] - ROW_SCALE_IN[a]
                                                 : ROW_SCALE_IN[a] - ROW_SCALE_IN[b]] = 1'b1;
      end
    end
    meet[(SCALE1 > SCALE0) ? SCALE1 - SCALE0 : SCALE0 - SCALE1] = 1'b1;
    meet[(SCALE2 > SCALE0) ? SCALE2 - SCALE0 : SCALE0 - SCALE2] = 1'b1;
    return meet;
  endfunction

  localparam logic [MEET_MAX:1] MEETING = meeting_set();

  function automatic int longest_meeting();
    int result;
    result = 0;
    for (int d = 1; d <= MEET_MAX; d++) begin
      if (MEETING[d]) begin
        result = d;
      end
    end
    return result;
  endfunction

  localparam int MEET_LONGEST = longest_meeting();

  // The set of MATRIX_BLOCK (qrd_pkg): every distance under 8, every
  // meeting, and every distance up to the longest meeting in a residue
  // modulo 8 with a meeting at 16 cycles or more
  function automatic logic [MATRIX_BLOCK_W:1] schedule_block();
    logic [MATRIX_BLOCK_W:1] set;
    logic [7:0]              crowded;
    crowded = '0;
    for (int d = 16; d <= MEET_MAX; d++) begin
      if (MEETING[d]) begin
        crowded[d % 8] = 1'b1;
      end
    end
    for (int d = 1; d <= MATRIX_BLOCK_W; d++) begin
      set[d] = d < 8 || MEETING[d] || (crowded[d % 8] && d <= MEET_LONGEST);
    end
    return set;
  endfunction

  localparam logic [MATRIX_BLOCK_W:1] SCHEDULE_BLOCK = schedule_block();

  // A matrix starts in the first cycle that no earlier matrix in flight
  // blocks: blocked[d] is set where a start d cycles on is barred. Behind
  // a full-rate stream that is the 8-cycle grid. Every meeting lies within
  // 15 cycles, so only the latest start bars a cycle 8 or more cycles after
  // it, at 9, 12 and 15. A matrix whose second half arrives in a barred
  // cycle waits in its own register for the next cycle, or for the latest
  // start's grid where that is later. A partition's starts therefore never
  // lag its arrivals by more than 1 cycle, whatever the input did before,
  // and 1 cycle is the pass target's margin. Partitions start empty.
  logic [BEAT_W-1:0]           first_half;
  logic [2*BEAT_W-1:0]         waiting_matrix;
  logic [TONE_W-1:0]           waiting_tone;
  logic                        waiting;
  logic [MATRIX_BLOCK_W-1:0]   blocked;
  logic                        arrive;
  logic                        start;
  logic                        start_direct;
  logic [2*BEAT_W-1:0]         start_matrix;
  logic [TONE_W-1:0]           start_tone;

  assign arrive       = in_valid & in_half;
  assign start_direct = arrive & ~blocked[0];
  assign start        = start_direct | (waiting & ~blocked[0]);

  // A matrix never arrives while another waits, so the waiting flag alone
  // selects the start matrix. The sort squares column 0 in this cycle, so
  // each sample has its own copy of the flag.
  logic [15:0]         waiting_copy;
  logic [2*BEAT_W-1:0] direct_matrix;

  assign direct_matrix = {in_data, first_half};

  for (genvar s = 0; s < 16; s++) begin : g_start
    assign start_matrix[SAMPLE_W*s +: SAMPLE_W] = waiting_copy[s] ?
                                                  waiting_matrix[SAMPLE_W*s +: SAMPLE_W] :
                                                  direct_matrix[SAMPLE_W*s +: SAMPLE_W];
  end

  assign start_tone = waiting_copy[0] ? waiting_tone : in_tone;

  always_ff @(posedge clk) begin
    if (in_valid && !in_half) begin
      first_half <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive && blocked[0]) begin
      waiting_matrix <= {in_data, first_half};
      waiting_tone   <= in_tone;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting      <= 1'b0;
      waiting_copy <= '0;
      blocked      <= '0;
    end else begin
      waiting      <= (waiting | arrive) & ~start;
      waiting_copy <= {16{(waiting | arrive) & ~start}};
      blocked      <= (blocked >> 1) | ({MATRIX_BLOCK_W{start}} & MATRIX_BLOCK);
    end
  end

  // ==========================================================================
  // Matrix token
  // ==========================================================================

  logic [DONE:0] token;

  assign token[0] = start;

  // The first lane operands of a matrix are due in the next cycle
  assign lanes_due = token[FIRST0 - 2];

  always_ff @(posedge clk) begin
    if (rst) begin
      token[DONE:1] <= '0;
    end else begin
      token[DONE:1] <= token[DONE-1:0];
    end
  end

  // ==========================================================================
  // Sort
  // ==========================================================================

  logic signed [PART_W-1:0] matrix_re [16];
  logic signed [PART_W-1:0] matrix_im [16];

  for (genvar s = 0; s < 16; s++) begin : g_matrix
    assign matrix_re[s] = start_matrix[SAMPLE_W*s +: PART_W];
    assign matrix_im[s] = start_matrix[SAMPLE_W*s + PART_W +: PART_W];
  end

  logic                     sorted_valid;
  logic signed [LANE_W-1:0] sorted_re [16];
  logic signed [LANE_W-1:0] sorted_im [16];
  logic [ORDER_W-1:0]       sorted_order;

  qrd_norm_sort u_norm_sort (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (token[0]),
    .in_re     (matrix_re),
    .in_im     (matrix_im),
    .out_valid (sorted_valid),
    .out_re    (sorted_re),
    .out_im    (sorted_im),
    .out_order (sorted_order)
  );

  // ==========================================================================
  // Boundary units
  // ==========================================================================

  logic signed [LANE_W-1:0]   column_re     [4][4];
  logic signed [LANE_W-1:0]   column_im     [4][4];
  logic [WEIGHT_W-1:0]        column_weight [4][4];

  logic                       boundary_valid     [4];
  logic                       boundary_swap      [4][3];
  logic signed [MU_W-1:0]     boundary_mu_re     [4][3];
  logic signed [MU_W-1:0]     boundary_mu_im     [4][3];
  logic [MU_EXP_W-1:0]        boundary_mu_exp    [4];
  logic [KAPPA_MANT_W-1:0]    boundary_kappa_mant [4][3];
  logic [KAPPA_EXP_W-1:0]     boundary_kappa_exp [4][3];
  logic [WEIGHT_W-1:0]        boundary_weight    [4][4];
  logic signed [LANE_W-1:0]   boundary_pivot_re  [4];
  logic signed [LANE_W-1:0]   boundary_pivot_im  [4];
  logic [ENERGY_W-1:0]        boundary_energy    [4];

  for (genvar c = 0; c < 4; c++) begin : g_boundary
    qrd_boundary #(
      .COLUMN (c)
    ) u_boundary (
      .clk            (clk),
      .rst            (rst),
      .in_valid       (token[BOUNDARY_IN[c]]),
      .in_re          (column_re[c]),
      .in_im          (column_im[c]),
      .in_weight      (column_weight[c]),
      .out_valid      (boundary_valid[c]),
      .out_swap       (boundary_swap[c]),
      .out_mu_re      (boundary_mu_re[c]),
      .out_mu_im      (boundary_mu_im[c]),
      .out_mu_exp     (boundary_mu_exp[c]),
      .out_kappa_mant (boundary_kappa_mant[c]),
      .out_kappa_exp  (boundary_kappa_exp[c]),
      .out_weight     (boundary_weight[c]),
      .out_pivot_re   (boundary_pivot_re[c]),
      .out_pivot_im   (boundary_pivot_im[c]),
      .out_energy     (boundary_energy[c])
    );
  end

  // Column 0 straight from the sort, with unit weights
  for (genvar row = 0; row < 4; row++) begin : g_column0
    assign column_re[0][row]     = sorted_re[row];
    assign column_im[0][row]     = sorted_im[row];
    assign column_weight[0][row] = WEIGHT_ONE;
  end

  // Weights of the previous column
  for (genvar c = 1; c < 4; c++) begin : g_weight
    for (genvar row = 0; row < 4; row++) begin : g_row
      qrd_delay #(
        .WIDTH   (WEIGHT_W),
        .DEPTH   (BOUNDARY_IN[c] - BOUNDARY_OUT[c-1]),
        .SPACING (8)
      ) u_weight (
        .clk      (clk),
        .token    (token[BOUNDARY_OUT[c-1] +: span(BOUNDARY_IN[c] - BOUNDARY_OUT[c-1])]),
        .in_data  (boundary_weight[c-1][row]),
        .out_data (column_weight[c][row])
      );
    end
  end

  // Column 1 from lane 0: row 1 after op1 of rotation 0, row 2 after op1 of
  // rotation 1, row 3 after op1 of rotation 2 (the last, taken directly)
  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (B1_IN - (FIRST0 + 3)),
    .SPACING (8)
  ) u_column1_row1 (
    .clk      (clk),
    .token    (token[FIRST0 + 3 +: span(B1_IN - (FIRST0 + 3))]),
    .in_data  ({lane_re[0], lane_im[0]}),
    .out_data ({column_re[1][1], column_im[1][1]})
  );

  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (B1_IN - (FIRST0 + 9)),
    .SPACING (8)
  ) u_column1_row2 (
    .clk      (clk),
    .token    (token[FIRST0 + 9 +: span(B1_IN - (FIRST0 + 9))]),
    .in_data  ({lane_re[0], lane_im[0]}),
    .out_data ({column_re[1][2], column_im[1][2]})
  );

  assign column_re[1][0] = '0;
  assign column_im[1][0] = '0;
  assign column_re[1][3] = lane_re[0];
  assign column_im[1][3] = lane_im[0];

  // Column 2 from lane 3: row 2 after op1 of rotation 3, row 3 after op1 of
  // rotation 4
  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (B2_IN - (FIRST1 + 3)),
    .SPACING (8)
  ) u_column2_row2 (
    .clk      (clk),
    .token    (token[FIRST1 + 3 +: span(B2_IN - (FIRST1 + 3))]),
    .in_data  ({lane_re[3], lane_im[3]}),
    .out_data ({column_re[2][2], column_im[2][2]})
  );

  assign column_re[2][0] = '0;
  assign column_im[2][0] = '0;
  assign column_re[2][1] = '0;
  assign column_im[2][1] = '0;
  assign column_re[2][3] = lane_re[3];
  assign column_im[2][3] = lane_im[3];

  // Column 3, row 3 from lane 5 after op1 of rotation 5
  for (genvar row = 0; row < 3; row++) begin : g_column3
    assign column_re[3][row] = '0;
    assign column_im[3][row] = '0;
  end

  assign column_re[3][3] = lane_re[5];
  assign column_im[3][3] = lane_im[5];

  // ==========================================================================
  // Rotation words and swaps
  // ==========================================================================

  function automatic logic [ROT_W-1:0] rotation_word(int c, int i);
    logic [ROT_W-1:0] word;
    word = '0;
    word[ROT_SWAP_OFF]                  = boundary_swap[c][i];
    word[ROT_MU_RE_OFF +: MU_W]         = boundary_mu_re[c][i];
    word[ROT_MU_IM_OFF +: MU_W]         = boundary_mu_im[c][i];
    word[ROT_KM_OFF +: KAPPA_MANT_W]    = boundary_kappa_mant[c][i];
    word[ROT_KE_OFF +: KAPPA_EXP_W]     = boundary_kappa_exp[c][i];
    word[ROT_FIELD_W +: MU_EXP_W]       = boundary_mu_exp[c];
    return word;
  endfunction

  // Rotation i of column c reaches its coefficient unit COEF1_LAT cycles
  // and its lanes' swap one cycle ahead of its op1. A word that is ready
  // before its feed cycle goes through a word register in each lane, so
  // that the coefficient unit sees a register and not a select. Only the
  // first rotation of a column is fed from the boundary unit directly.
  function automatic int feed_at(int c, int i);
    return FIRST[c] + 6 * i - COEF1_LAT;
  endfunction

  function automatic bit registered(int c, int i);
    return feed_at(c, i) > BOUNDARY_OUT[c];
  endfunction

  logic [ROT_W-1:0] rotation_late [3][3];
  logic             swap_late     [3][3];

  for (genvar c = 0; c < 3; c++) begin : g_rotation
    for (genvar i = 0; i < 3 - c; i++) begin : g_index

      localparam int READY   = registered(c, i) ? feed_at(c, i) - 1 : feed_at(c, i);
      localparam int PREPARE = FIRST[c] + 6 * i - 1;

      qrd_delay #(
        .WIDTH   (ROT_W),
        .DEPTH   (READY - BOUNDARY_OUT[c]),
        .SPACING (8)
      ) u_word (
        .clk      (clk),
        .token    (token[BOUNDARY_OUT[c] +: span(READY - BOUNDARY_OUT[c])]),
        .in_data  (rotation_word(c, i)),
        .out_data (rotation_late[c][i])
      );

      if (PREPARE == READY) begin : g_swap_with_word
        assign swap_late[c][i] = rotation_late[c][i][ROT_SWAP_OFF];
      end else begin : g_swap
        qrd_delay #(
          .WIDTH   (1),
          .DEPTH   (PREPARE - BOUNDARY_OUT[c]),
          .SPACING (8)
        ) u_swap (
          .clk      (clk),
          .token    (token[BOUNDARY_OUT[c] +: span(PREPARE - BOUNDARY_OUT[c])]),
          .in_data  (boundary_swap[c][i]),
          .out_data (swap_late[c][i])
        );
      end

    end
  end

  // ==========================================================================
  // Coefficient feeds
  // ==========================================================================

  // Lane r takes the rotation words of column LANE_COLUMN[r], one every 6
  // cycles. The words are zero outside their feed cycle, and every lane has
  // its own copy of the feed tokens to keep the fan-out low.
  localparam int LANE_COLUMN [LANES] = '{0, 0, 0, 1, 1, 2};

  for (genvar r = 0; r < LANES; r++) begin : g_feed

    localparam int C = LANE_COLUMN[r];

    logic [2:0]       feeding;
    logic [2:0]       loading;
    logic [ROT_W-1:0] direct;
    logic [ROT_W-1:0] chosen;
    logic [ROT_W-1:0] held;

    always_comb begin
      direct = '0;
      chosen = '0;
      for (int i = 0; i < 3 - C; i++) begin
        if (registered(C, i)) begin
          chosen = chosen | ({ROT_W{loading[i]}} & rotation_late[C][i]);
        end else begin
          direct = direct | ({ROT_W{feeding[i]}} & rotation_late[C][i]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        feeding <= '0;
        loading <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          feeding[i] <= (i < 3 - C) && !registered(C, i) && token[feed_at(C, i) - 1];
          loading[i] <= (i < 3 - C) && registered(C, i) && token[feed_at(C, i) - 2];
        end
      end
    end

    always_ff @(posedge clk) begin
      held <= chosen;
    end

    assign rot[r] = direct | held;

  end

  // ==========================================================================
  // Lanes 0 to 2: rotations of column 0 on columns 1 to 3
  // ==========================================================================

  // Each lane runs op1 and op2 of rotations 0, 1 and 2 at FIRST0, FIRST0 + 3,
  // .., FIRST0 + 15 on its own column, taking the pivot row from its own
  // output after the first rotation.
  logic             group0_swap;

  assign group0_swap = (token[FIRST0 - 1] & swap_late[0][0])
                     | (token[FIRST0 + 5] & swap_late[0][1])
                     | (token[FIRST0 + 11] & swap_late[0][2]);

  for (genvar r = 0; r < 3; r++) begin : g_group0

    localparam int J = r + 1;

    logic signed [LANE_W-1:0] row_re [4];
    logic signed [LANE_W-1:0] row_im [4];

    for (genvar row = 0; row < 4; row++) begin : g_row

      localparam int UNTIL = (row < 2) ? FIRST0 - 1 : FIRST0 - 1 + 6 * (row - 1);

      // Sorted entries are input samples, so 16 bits are held
      logic [PART_W-1:0] late_re;
      logic [PART_W-1:0] late_im;

      qrd_delay #(
        .WIDTH   (2 * PART_W),
        .DEPTH   (UNTIL - SORTED),
        .SPACING (8)
      ) u_entry (
        .clk      (clk),
        .token    (token[SORTED +: span(UNTIL - SORTED)]),
        .in_data  ({sorted_re[4*J + row][PART_W-1:0], sorted_im[4*J + row][PART_W-1:0]}),
        .out_data ({late_re, late_im})
      );

      assign row_re[row] = LANE_W'(signed'(late_re));
      assign row_im[row] = LANE_W'(signed'(late_im));

    end

    assign a_re[r] = row_re[0];
    assign a_im[r] = row_im[0];
    assign b_re[r] = ({LANE_W{token[FIRST0 - 1]}} & row_re[1])
                   | ({LANE_W{token[FIRST0 + 5]}} & row_re[2])
                   | ({LANE_W{token[FIRST0 + 11]}} & row_re[3]);
    assign b_im[r] = ({LANE_W{token[FIRST0 - 1]}} & row_im[1])
                   | ({LANE_W{token[FIRST0 + 5]}} & row_im[2])
                   | ({LANE_W{token[FIRST0 + 11]}} & row_im[3]);

    assign a_own[r] = token[FIRST0 + 5] | token[FIRST0 + 11];
    assign op2[r]   = token[FIRST0 + 2] | token[FIRST0 + 8] | token[FIRST0 + 14];
    assign swap[r]  = group0_swap;

  end

  // ==========================================================================
  // Lanes 3 and 4: rotations of column 1 on columns 2 and 3
  // ==========================================================================

  logic             group1_swap;

  assign group1_swap = (token[FIRST1 - 1] & swap_late[1][0])
                     | (token[FIRST1 + 5] & swap_late[1][1]);

  for (genvar r = 3; r < 5; r++) begin : g_group1

    // Rows of column r - 1 after column 0, from lane r - 2
    logic signed [LANE_W-1:0] row1_re;
    logic signed [LANE_W-1:0] row1_im;
    logic signed [LANE_W-1:0] row2_re;
    logic signed [LANE_W-1:0] row2_im;
    logic signed [LANE_W-1:0] row3_re;
    logic signed [LANE_W-1:0] row3_im;

    qrd_delay #(
      .WIDTH   (2 * LANE_W),
      .DEPTH   (FIRST1 - 1 - (FIRST0 + 3)),
      .SPACING (8)
    ) u_row1 (
      .clk      (clk),
      .token    (token[FIRST0 + 3 +: span(FIRST1 - 1 - (FIRST0 + 3))]),
      .in_data  ({lane_re[r-2], lane_im[r-2]}),
      .out_data ({row1_re, row1_im})
    );

    qrd_delay #(
      .WIDTH   (2 * LANE_W),
      .DEPTH   (FIRST1 - 1 - (FIRST0 + 9)),
      .SPACING (8)
    ) u_row2 (
      .clk      (clk),
      .token    (token[FIRST0 + 9 +: span(FIRST1 - 1 - (FIRST0 + 9))]),
      .in_data  ({lane_re[r-2], lane_im[r-2]}),
      .out_data ({row2_re, row2_im})
    );

    qrd_delay #(
      .WIDTH   (2 * LANE_W),
      .DEPTH   (FIRST1 + 5 - (FIRST0 + 15)),
      .SPACING (8)
    ) u_row3 (
      .clk      (clk),
      .token    (token[FIRST0 + 15 +: span(FIRST1 + 5 - (FIRST0 + 15))]),
      .in_data  ({lane_re[r-2], lane_im[r-2]}),
      .out_data ({row3_re, row3_im})
    );

    assign a_re[r] = row1_re;
    assign a_im[r] = row1_im;
    assign b_re[r] = ({LANE_W{token[FIRST1 - 1]}} & row2_re)
                   | ({LANE_W{token[FIRST1 + 5]}} & row3_re);
    assign b_im[r] = ({LANE_W{token[FIRST1 - 1]}} & row2_im)
                   | ({LANE_W{token[FIRST1 + 5]}} & row3_im);

    assign a_own[r] = token[FIRST1 + 5];
    assign op2[r]   = token[FIRST1 + 2] | token[FIRST1 + 8];
    assign swap[r]  = group1_swap;

  end

  // ==========================================================================
  // Lane 5: rotation of column 2 on column 3
  // ==========================================================================

  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (FIRST2 - 1 - (FIRST1 + 3)),
    .SPACING (8)
  ) u_lane5_row2 (
    .clk      (clk),
    .token    (token[FIRST1 + 3 +: span(FIRST2 - 1 - (FIRST1 + 3))]),
    .in_data  ({lane_re[4], lane_im[4]}),
    .out_data ({a_re[5], a_im[5]})
  );

  qrd_delay #(
    .WIDTH   (2 * LANE_W),
    .DEPTH   (FIRST2 - 1 - (FIRST1 + 9)),
    .SPACING (8)
  ) u_lane5_row3 (
    .clk      (clk),
    .token    (token[FIRST1 + 9 +: span(FIRST2 - 1 - (FIRST1 + 9))]),
    .in_data  ({lane_re[4], lane_im[4]}),
    .out_data ({b_re[5], b_im[5]})
  );

  assign a_own[5] = 1'b0;
  assign op2[5]   = token[FIRST2 + 2];
  assign swap[5]  = token[FIRST2 - 1] & swap_late[2][0];

  // ==========================================================================
  // Row scales
  // ==========================================================================

  logic [3:0]                 entering;
  logic [WEIGHT_W-1:0]        waited_weight   [4];
  logic [ENERGY_W-1:0]        waited_energy   [4];
  logic signed [LANE_W-1:0]   waited_pivot_re [4];
  logic signed [LANE_W-1:0]   waited_pivot_im [4];

  for (genvar k = 0; k < 4; k++) begin : g_row_wait

    localparam int WAIT = ROW_SCALE_IN[k] - BOUNDARY_OUT[k];

    qrd_delay #(
      .WIDTH   (WEIGHT_W + ENERGY_W + 2 * LANE_W),
      .DEPTH   (WAIT),
      .SPACING (8)
    ) u_wait (
      .clk      (clk),
      .token    (token[BOUNDARY_OUT[k] +: span(WAIT)]),
      .in_data  ({boundary_weight[k][k], boundary_energy[k],
                  boundary_pivot_re[k], boundary_pivot_im[k]}),
      .out_data ({waited_weight[k], waited_energy[k],
                  waited_pivot_re[k], waited_pivot_im[k]})
    );

    // Own copy of the token, to keep the fan-out low
    always_ff @(posedge clk) begin
      if (rst) begin
        entering[k] <= 1'b0;
      end else begin
        entering[k] <= token[ROW_SCALE_IN[k] - 1];
      end
    end

  end

  // The select feeds the input register of the unit and nothing else
  logic [WEIGHT_W-1:0]        row_weight;
  logic [ENERGY_W-1:0]        row_energy;
  logic signed [LANE_W-1:0]   row_pivot_re;
  logic signed [LANE_W-1:0]   row_pivot_im;

  always_comb begin
    row_weight   = '0;
    row_energy   = '0;
    row_pivot_re = '0;
    row_pivot_im = '0;
    for (int k = 0; k < 4; k++) begin
      row_weight   = row_weight   | ({WEIGHT_W{entering[k]}} & waited_weight[k]);
      row_energy   = row_energy   | ({ENERGY_W{entering[k]}} & waited_energy[k]);
      row_pivot_re = row_pivot_re | ({LANE_W{entering[k]}} & waited_pivot_re[k]);
      row_pivot_im = row_pivot_im | ({LANE_W{entering[k]}} & waited_pivot_im[k]);
    end
  end

  logic                       scale_row_valid;
  logic signed [G_MANT_W-1:0] unit_g_re;
  logic signed [G_MANT_W-1:0] unit_g_im;
  logic [G_EXP_W-1:0]         unit_g_exp;
  logic signed [OUT_W-1:0]    unit_diagonal;

  qrd_row_scale u_row_scale (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (|entering),
    .in_weight    (row_weight),
    .in_energy    (row_energy),
    .in_pivot_re  (row_pivot_re),
    .in_pivot_im  (row_pivot_im),
    .out_valid    (scale_row_valid),
    .out_g_re     (unit_g_re),
    .out_g_im     (unit_g_im),
    .out_g_exp    (unit_g_exp),
    .out_diag     (unit_diagonal)
  );

  // Row k is at the unit output in cycle ROW_SCALED[k] only
  logic signed [G_MANT_W-1:0] g_re [4];
  logic signed [G_MANT_W-1:0] g_im [4];
  logic [G_EXP_W-1:0]         g_exp [4];
  logic signed [OUT_W-1:0]    diagonal [4];

  for (genvar k = 0; k < 4; k++) begin : g_row_scaled
    assign g_re[k]     = unit_g_re;
    assign g_im[k]     = unit_g_im;
    assign g_exp[k]    = unit_g_exp;
    assign diagonal[k] = unit_diagonal;
  end

  // ==========================================================================
  // Entries above the diagonal
  // ==========================================================================

  // Final rows wait for their row scale or the reverse. Units 0 and 1 take
  // row 0 and another row in different cycles of the matrix interval.
  logic [G_FIELD_W-1:0]     g_late     [3];
  logic signed [LANE_W-1:0] final_re   [LANES];
  logic signed [LANE_W-1:0] final_im   [LANES];

  localparam int FINAL_ROW [LANES] = '{0, 0, 0, 1, 1, 2};

  for (genvar k = 0; k < 3; k++) begin : g_scale_wait
    qrd_delay #(
      .WIDTH   (G_FIELD_W),
      .DEPTH   (SCALE_AT[k] - ROW_SCALED[k]),
      .SPACING (8)
    ) u_g (
      .clk      (clk),
      .token    (token[ROW_SCALED[k] +: span(SCALE_AT[k] - ROW_SCALED[k])]),
      .in_data  ({g_exp[k], g_im[k], g_re[k]}),
      .out_data (g_late[k])
    );
  end

  for (genvar r = 0; r < LANES; r++) begin : g_final
    qrd_delay #(
      .WIDTH   (2 * LANE_W),
      .DEPTH   (SCALE_AT[FINAL_ROW[r]] - (ROW_FINAL[FINAL_ROW[r]])),
      .SPACING (8)
    ) u_final (
      .clk      (clk),
      .token    (token[ROW_FINAL[FINAL_ROW[r]] +: span(SCALE_AT[FINAL_ROW[r]] - (ROW_FINAL[FINAL_ROW[r]]))]),
      .in_data  ({lane_re[r], lane_im[r]}),
      .out_data ({final_re[r], final_im[r]})
    );
  end

  // Unit 0: r01 and r12, unit 1: r02 and r23, unit 2: r03, unit 3: r13.
  // Inputs are zero outside their cycle, so that they join those of the
  // data pass without a select. Each unit has its own copy of the tokens.
  localparam int UNIT_ROW_A [4] = '{0, 0, 0, 1};
  localparam int UNIT_ROW_B [4] = '{1, 2, -1, -1};
  localparam int UNIT_LANE_A [4] = '{0, 1, 2, 4};
  localparam int UNIT_LANE_B [4] = '{3, 5, -1, -1};

  for (genvar u = 0; u < 4; u++) begin : g_unit

    logic [1:0] active_a;
    logic [1:0] active_b;

    always_ff @(posedge clk) begin
      if (rst) begin
        active_a <= '0;
      end else begin
        active_a <= {2{token[SCALE_AT[UNIT_ROW_A[u]] - 1]}};
      end
    end

    if (UNIT_ROW_B[u] >= 0) begin : g_second

      always_ff @(posedge clk) begin
        if (rst) begin
          active_b <= '0;
        end else begin
          active_b <= {2{token[SCALE_AT[UNIT_ROW_B[u]] - 1]}};
        end
      end

      assign scale_g[u]  = ({G_FIELD_W{active_a[0]}} & g_late[UNIT_ROW_A[u]])
                         | ({G_FIELD_W{active_b[0]}} & g_late[UNIT_ROW_B[u]]);
      assign scale_re[u] = ({LANE_W{active_a[0]}} & final_re[UNIT_LANE_A[u]])
                         | ({LANE_W{active_b[0]}} & final_re[UNIT_LANE_B[u]]);
      assign scale_im[u] = ({LANE_W{active_a[1]}} & final_im[UNIT_LANE_A[u]])
                         | ({LANE_W{active_b[1]}} & final_im[UNIT_LANE_B[u]]);

    end else begin : g_single

      assign active_b    = '0;
      assign scale_g[u]  = {G_FIELD_W{active_a[0]}} & g_late[UNIT_ROW_A[u]];
      assign scale_re[u] = {LANE_W{active_a[0]}} & final_re[UNIT_LANE_A[u]];
      assign scale_im[u] = {LANE_W{active_a[1]}} & final_im[UNIT_LANE_A[u]];

    end

    assign scale_valid[u] = active_a[0] | active_b[0];

  end

  // Results in the order of the output values: r01, r02, r03, r12, r13, r23
  localparam int ENTRY_UNIT [6] = '{0, 1, 2, 0, 3, 1};
  localparam int ENTRY_AT   [6] = '{SCALE0, SCALE0, SCALE0, SCALE1, SCALE1, SCALE2};

  for (genvar e = 0; e < 6; e++) begin : g_entry

    localparam int READY = ENTRY_AT[e] + SCALE_OUT_LAT;

    qrd_delay #(
      .WIDTH   (2 * OUT_W),
      .DEPTH   (DONE - READY),
      .SPACING (8)
    ) u_entry (
      .clk      (clk),
      .token    (token[READY +: span(DONE - READY)]),
      .in_data  ({scaled_im[ENTRY_UNIT[e]], scaled_re[ENTRY_UNIT[e]]}),
      .out_data (result_matrix[4*OUT_W + 2*OUT_W*e +: 2*OUT_W])
    );

  end

  for (genvar k = 0; k < 4; k++) begin : g_diagonal
    qrd_delay #(
      .WIDTH   (OUT_W),
      .DEPTH   (DONE - ROW_SCALED[k]),
      .SPACING (8)
    ) u_diagonal (
      .clk      (clk),
      .token    (token[ROW_SCALED[k] +: span(DONE - ROW_SCALED[k])]),
      .in_data  (diagonal[k]),
      .out_data (result_matrix[OUT_W*k +: OUT_W])
    );
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  record_t event_record [EVENTS];

  always_comb begin
    event_record[EVENT_ORDER] = rec_set_order('0, sorted_order);
    for (int c = 0; c < 3; c++) begin
      event_record[EVENT_COLUMN + c] = rec_set_mu_exp('0, c, boundary_mu_exp[c]);
      for (int i = 0; i < 3 - c; i++) begin
        event_record[EVENT_COLUMN + c] = rec_set_swap(event_record[EVENT_COLUMN + c],
                                                      COLUMN_FIRST[c] + i, boundary_swap[c][i]);
        event_record[EVENT_COLUMN + c] = rec_set_mu(event_record[EVENT_COLUMN + c],
                                                    COLUMN_FIRST[c] + i,
                                                    boundary_mu_re[c][i], boundary_mu_im[c][i]);
        event_record[EVENT_COLUMN + c] = rec_set_kappa(event_record[EVENT_COLUMN + c],
                                                       COLUMN_FIRST[c] + i,
                                                       boundary_kappa_mant[c][i],
                                                       boundary_kappa_exp[c][i]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      event_record[EVENT_ROW + k] = rec_set_g('0, k, g_re[k], g_im[k], g_exp[k]);
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice

    localparam int WRITE = write_at(s);

    for (genvar position = 0; position < SLICE_W; position++) begin : g_bit

      localparam int SOURCE = bit_event(SLICE_W * s + position);

      if (SOURCE < 0) begin : g_spare
        assign write_data[s][position] = 1'b0;
      end else begin : g_field
        qrd_delay #(
          .WIDTH   (1),
          .DEPTH   (WRITE - event_time(SOURCE)),
          .SPACING (8)
        ) u_bit (
          .clk      (clk),
          .token    (token[event_time(SOURCE) +: span(WRITE - event_time(SOURCE))]),
          .in_data  (event_record[SOURCE][SLICE_W * s + position]),
          .out_data (write_data[s][position])
        );
      end

    end

    qrd_delay #(
      .WIDTH   (9),
      .DEPTH   (WRITE),
      .SPACING (8)
    ) u_index (
      .clk      (clk),
      .token    (token[0 +: span(WRITE)]),
      .in_data  (start_tone[TONE_W-1:2]),
      .out_data (write_index[s])
    );

    assign write_valid[s] = token[WRITE];

  end

  // ==========================================================================
  // Result
  // ==========================================================================

  qrd_delay #(
    .WIDTH   (TONE_W),
    .DEPTH   (DONE),
    .SPACING (8)
  ) u_tone (
    .clk      (clk),
    .token    (token[0 +: DONE]),
    .in_data  (start_tone),
    .out_data (result_tone)
  );

  qrd_delay #(
    .WIDTH   (ORDER_W),
    .DEPTH   (DONE - SORTED),
    .SPACING (8)
  ) u_order (
    .clk      (clk),
    .token    (token[SORTED +: DONE - SORTED]),
    .in_data  (sorted_order),
    .out_data (result_order)
  );

  assign result_valid = token[DONE];

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The units must keep the latencies of the arithmetic package
  sort_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    sorted_valid == token[SORTED]);

  for (genvar c = 0; c < 4; c++) begin : g_check_boundary
    boundary_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      boundary_valid[c] == token[BOUNDARY_OUT[c]]);
  end

  row_scale_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    scale_row_valid == (token[ROW_SCALED[0]] | token[ROW_SCALED[1]]
                        | token[ROW_SCALED[2]] | token[ROW_SCALED[3]]));

  // Second halves arrive at least 8 cycles apart, so a waiting matrix has
  // started before the next one arrives
  matrix_interval : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    arrive |-> !waiting);

  // Cycles since the latest start, saturated at 16, for the check below
  // alone; synthesis removes it
  logic [4:0] since_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= 5'd16;
    end else if (start) begin
      since_start <= 5'd1;
    end else if (since_start != 5'd16) begin
      since_start <= since_start + 5'd1;
    end
  end

  // A matrix waits beyond the latest start's spacing of 8 cycles only in
  // the cycle it arrives, so the starts lag the arrivals by 1 cycle at most
  matrix_lag : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    waiting && !start |-> since_start < 5'd8);

  // The shared set of barred distances is the one that this schedule needs
  matrix_block : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    SCHEDULE_BLOCK == MATRIX_BLOCK && MEET_LONGEST <= MATRIX_BLOCK_W);

endmodule
