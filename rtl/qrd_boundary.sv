// ============================================================================
// qrd_boundary.sv
// Rotation factors and weights of one column
// ============================================================================

module qrd_boundary
  import qrd_arith_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           in_valid,
  input  logic signed [LANE_W-1:0]       in_re [4],
  input  logic signed [LANE_W-1:0]       in_im [4],
  input  logic        [WEIGHT_W-1:0]     in_weight [4],
  output logic                           out_valid,
  output logic                           out_swap [3],
  output logic signed [MU_W-1:0]         out_mu_re [3],
  output logic signed [MU_W-1:0]         out_mu_im [3],
  output logic        [MU_EXP_W-1:0]     out_mu_exp,
  output logic        [KAPPA_MANT_W-1:0] out_kappa_mant [3],
  output logic        [KAPPA_EXP_W-1:0]  out_kappa_exp [3],
  output logic        [WEIGHT_W-1:0]     out_weight [4],
  output logic signed [LANE_W-1:0]       out_pivot_re,
  output logic signed [LANE_W-1:0]       out_pivot_im,
  output logic        [ENERGY_W-1:0]     out_energy
);

  localparam int ROTS = 3 - COLUMN;

  typedef logic signed [9:0] exponent_t;

  // Stage numbers in names count register stages from the input
  function automatic logic [WEIGHT_W-1:0] pack_weight(input logic [15:0] mant, input exponent_t exponent);
    exponent_t field;
    field = exponent + exponent_t'(15);
    if (field > exponent_t'(7)) begin
      field = exponent_t'(7);
    end
    if (field < exponent_t'(-8)) begin
      field = exponent_t'(-8);
    end
    return {field[WEIGHT_EXP_W-1:0], mant};
  endfunction

  function automatic logic greater(input logic [15:0] a_mant, input exponent_t a_exp,
                                   input logic [15:0] b_mant, input exponent_t b_exp);
    if (a_mant == 16'd0) begin
      return 1'b0;
    end
    if (b_mant == 16'd0) begin
      return 1'b1;
    end
    if (a_exp != b_exp) begin
      return a_exp > b_exp;
    end
    return a_mant > b_mant;
  endfunction

  // ==========================================================================
  // Row terms
  // ==========================================================================

  logic signed [LANE_W-1:0] u_re_1 [4];
  logic signed [LANE_W-1:0] u_im_1 [4];
  logic [15:0]              weight_m_1 [4];
  exponent_t                weight_e_1 [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      u_re_1[i]     <= in_re[i];
      u_im_1[i]     <= in_im[i];
      weight_m_1[i] <= in_weight[i][WEIGHT_MANT_W-1:0];
      weight_e_1[i] <= exponent_t'($signed(in_weight[i][WEIGHT_W-1:WEIGHT_MANT_W])) - exponent_t'(15);
    end
  end

  // Normalized 16-bit parts
  logic signed [15:0] top_re_2 [4];
  logic signed [15:0] top_im_2 [4];
  logic [5:0]         shift_2 [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [20:0]              flags;
      logic [5:0]               shift;
      logic signed [LANE_W-1:0] shifted_re;
      logic signed [LANE_W-1:0] shifted_im;
      flags      = (u_re_1[i][20:0] ^ {21{u_re_1[i][21]}}) | (u_im_1[i][20:0] ^ {21{u_im_1[i][21]}});
      shift      = leading_zeros({flags, 27'd0}) > 6'd21 ? 6'd21 : leading_zeros({flags, 27'd0});
      shifted_re = u_re_1[i] <<< shift;
      shifted_im = u_im_1[i] <<< shift;
      top_re_2[i] <= shifted_re[LANE_W-1:LANE_W-16];
      top_im_2[i] <= shifted_im[LANE_W-1:LANE_W-16];
      shift_2[i]  <= shift;
    end
  end

  logic signed [33:0] square_re_4 [4];
  logic signed [33:0] square_im_4 [4];
  logic [31:0]        power_5 [4];
  logic [5:0]         shift_5 [4];
  logic [15:0]        weight_m_5 [4];
  exponent_t          weight_e_5 [4];
  logic [15:0]        power_m_5 [4];
  exponent_t          power_e_5 [4];
  exponent_t          magnitude_e_5 [4];
  logic signed [33:0] energy_p_7 [4];
  logic [15:0]        recip_12 [4];

  for (genvar i = 0; i < 4; i++) begin : g_row
    qrd_mult #(.A_W(17), .B_W(17)) u_square_re (
      .clk         (clk),
      .in_a        (17'(top_re_2[i])),
      .in_b        (17'(top_re_2[i])),
      .out_product (square_re_4[i])
    );

    qrd_mult #(.A_W(17), .B_W(17)) u_square_im (
      .clk         (clk),
      .in_a        (17'(top_im_2[i])),
      .in_b        (17'(top_im_2[i])),
      .out_product (square_im_4[i])
    );

    qrd_arith_pipe #(.WIDTH(6), .DEPTH(3)) u_shift_5 (
      .clk      (clk),
      .in_data  (shift_2[i]),
      .out_data (shift_5[i])
    );

    qrd_arith_pipe #(.WIDTH(26), .DEPTH(4)) u_weight_5 (
      .clk      (clk),
      .in_data  ({weight_e_1[i], weight_m_1[i]}),
      .out_data ({weight_e_5[i], weight_m_5[i]})
    );

    // The power of a normalized value is 0 or in [2^28, 2^31]
    always_comb begin
      exponent_t length;
      length = exponent_t'(48) - exponent_t'(leading_zeros({16'd0, power_5[i]}));
      if (power_5[i] == 32'd0) begin
        power_m_5[i] = 16'd0;
        power_e_5[i] = exponent_t'(0);
      end else begin
        power_m_5[i] = 16'(power_5[i] >> (length - exponent_t'(16)));
        power_e_5[i] = length - exponent_t'(16);
      end
      magnitude_e_5[i] = power_e_5[i] + exponent_t'(2) * (exponent_t'(6) - exponent_t'(shift_5[i]));
    end

    qrd_mult #(.A_W(17), .B_W(17)) u_energy (
      .clk         (clk),
      .in_a        ($signed({1'b0, weight_m_5[i]})),
      .in_b        ($signed({1'b0, power_m_5[i]})),
      .out_product (energy_p_7[i])
    );

    qrd_recip u_recip (
      .clk       (clk),
      .in_mant   (power_m_5[i]),
      .out_recip (recip_12[i])
    );
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      power_5[i] <= 32'(square_re_4[i]) + 32'(square_im_4[i]);
    end
  end

  // Row terms wait for the energies and the reciprocals
  logic [15:0]        power_m_d [4][8];
  exponent_t          power_e_d [4][8];
  exponent_t          magnitude_e_d [4][8];
  logic [5:0]         shift_d [4][8];
  logic signed [15:0] top_re_d [4][11];
  logic signed [15:0] top_im_d [4][11];
  logic [15:0]        weight_m_d [4][20];
  exponent_t          weight_e_d [4][20];
  logic signed [LANE_W-1:0] u_re_d [4][12];
  logic signed [LANE_W-1:0] u_im_d [4][12];

  // Index s of a delay holds the value of stage s + first stage
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      power_m_d[i][0]     <= power_m_5[i];
      power_e_d[i][0]     <= power_e_5[i];
      magnitude_e_d[i][0] <= magnitude_e_5[i];
      shift_d[i][0]       <= shift_5[i];
      for (int s = 1; s < 8; s++) begin
        power_m_d[i][s]     <= power_m_d[i][s-1];
        power_e_d[i][s]     <= power_e_d[i][s-1];
        magnitude_e_d[i][s] <= magnitude_e_d[i][s-1];
        shift_d[i][s]       <= shift_d[i][s-1];
      end
      top_re_d[i][0] <= top_re_2[i];
      top_im_d[i][0] <= top_im_2[i];
      for (int s = 1; s < 11; s++) begin
        top_re_d[i][s] <= top_re_d[i][s-1];
        top_im_d[i][s] <= top_im_d[i][s-1];
      end
      weight_m_d[i][0] <= weight_m_5[i];
      weight_e_d[i][0] <= weight_e_5[i];
      for (int s = 1; s < 20; s++) begin
        weight_m_d[i][s] <= weight_m_d[i][s-1];
        weight_e_d[i][s] <= weight_e_d[i][s-1];
      end
      u_re_d[i][0] <= u_re_1[i];
      u_im_d[i][0] <= u_im_1[i];
      for (int s = 1; s < 12; s++) begin
        u_re_d[i][s] <= u_re_d[i][s-1];
        u_im_d[i][s] <= u_im_d[i][s-1];
      end
    end
  end

  // Stage aliases: power_m_d[i][s] is stage 6 + s, top_*_d[i][s] stage 3 + s,
  // weight_*_d[i][s] stage 6 + s, u_*_d[i][s] stage 2 + s.

  // ==========================================================================
  // Energies and prefix sums
  // ==========================================================================

  logic [15:0] energy_m_8 [4];
  exponent_t   energy_e_8 [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (i < COLUMN || power_m_d[i][1] == 16'd0) begin
        energy_m_8[i] <= 16'd0;
        energy_e_8[i] <= exponent_t'(0);
      end else if (energy_p_7[i][31]) begin
        energy_m_8[i] <= energy_p_7[i][31:16];
        energy_e_8[i] <= weight_e_d[i][1] + magnitude_e_d[i][1] + exponent_t'(16);
      end else begin
        energy_m_8[i] <= energy_p_7[i][30:15];
        energy_e_8[i] <= weight_e_d[i][1] + magnitude_e_d[i][1] + exponent_t'(15);
      end
    end
  end

  // Prefix q sums rows COLUMN..q aligned to their largest exponent
  logic [15:0] energy_m_9 [4];
  exponent_t   energy_e_9 [4];
  exponent_t   top_exp_9 [4];
  logic [5:0]  align_9 [4][4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      exponent_t top;
      logic      any;
      top = exponent_t'(-512);
      any = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (i >= COLUMN && i <= q && energy_m_8[i] != 16'd0) begin
          if (!any || energy_e_8[i] > top) begin
            top = energy_e_8[i];
          end
          any = 1'b1;
        end
      end
      top_exp_9[q] <= top;
      for (int i = 0; i < 4; i++) begin
        exponent_t distance;
        distance = top - energy_e_8[i];
        align_9[q][i] <= (distance > exponent_t'(31)) ? 6'd31 : 6'(distance);
      end
    end
    energy_m_9 <= energy_m_8;
    energy_e_9 <= energy_e_8;
  end

  logic [19:0] sum_10 [4];
  exponent_t   top_exp_10 [4];
  logic [15:0] energy_m_10 [4];
  exponent_t   energy_e_10 [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [19:0] total;
      total = 20'd0;
      for (int i = 0; i < 4; i++) begin
        if (i >= COLUMN && i <= q) begin
          total = total + 20'(({energy_m_9[i], 2'b00}) >> align_9[q][i]);
        end
      end
      sum_10[q] <= total;
    end
    top_exp_10  <= top_exp_9;
    energy_m_10 <= energy_m_9;
    energy_e_10 <= energy_e_9;
  end

  logic [15:0] prefix_m_11 [4];
  exponent_t   prefix_e_11 [4];
  logic [15:0] energy_m_11 [4];
  exponent_t   energy_e_11 [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      exponent_t length;
      length = exponent_t'(48) - exponent_t'(leading_zeros({28'd0, sum_10[q]}));
      if (sum_10[q] == 20'd0) begin
        prefix_m_11[q] <= 16'd0;
        prefix_e_11[q] <= exponent_t'(0);
      end else if (length > exponent_t'(16)) begin
        prefix_m_11[q] <= 16'(sum_10[q] >> (length - exponent_t'(16)));
        prefix_e_11[q] <= top_exp_10[q] - exponent_t'(2) + length - exponent_t'(16);
      end else begin
        prefix_m_11[q] <= 16'(sum_10[q] << (exponent_t'(16) - length));
        prefix_e_11[q] <= top_exp_10[q] - exponent_t'(2) + length - exponent_t'(16);
      end
    end
    energy_m_11 <= energy_m_10;
    energy_e_11 <= energy_e_10;
  end

  // ==========================================================================
  // Exchanges and pivot rows
  // ==========================================================================

  logic       swap_12 [3];
  logic [1:0] pivot_before_12 [3];
  logic [1:0] pivot_after_12 [3];
  logic [1:0] target_12 [3];
  logic [1:0] last_pivot_12;
  logic [15:0] prefix_m_12 [4];
  exponent_t   prefix_e_12 [4];

  always_ff @(posedge clk) begin
    logic [1:0] current;
    current = 2'(COLUMN);
    for (int t = 0; t < 3; t++) begin
      logic swap;
      swap = 1'b0;
      if (t < ROTS) begin
        swap = greater(energy_m_11[COLUMN + 1 + t], energy_e_11[COLUMN + 1 + t],
                       prefix_m_11[COLUMN + t], prefix_e_11[COLUMN + t]);
      end
      swap_12[t]         <= swap;
      pivot_before_12[t] <= current;
      target_12[t]       <= swap ? current : 2'(COLUMN + 1 + t);
      if (swap) begin
        current = 2'(COLUMN + 1 + t);
      end
      pivot_after_12[t] <= current;
    end
    last_pivot_12 <= current;
    prefix_m_12   <= prefix_m_11;
    prefix_e_12   <= prefix_e_11;
  end

  // Reciprocals of the prefix sums
  logic [15:0] prefix_recip_18 [3];

  for (genvar t = 0; t < 3; t++) begin : g_prefix_recip
    if (t < ROTS) begin : g_used
      qrd_recip u_recip (
        .clk       (clk),
        .in_mant   (prefix_m_11[COLUMN + 1 + t]),
        .out_recip (prefix_recip_18[t])
      );
    end else begin : g_unused
      assign prefix_recip_18[t] = 16'd0;
    end
  end

  // ==========================================================================
  // Per rotation
  // ==========================================================================

  logic signed [MU_W-1:0]         mu_re_19 [3];
  logic signed [MU_W-1:0]         mu_im_19 [3];
  logic signed [34:0]             mu_x_re_17 [3];
  logic signed [34:0]             mu_x_im_17 [3];
  exponent_t                      mu_exp_17 [3];
  logic [15:0]                    pivot_w_m_15 [3];
  exponent_t                      pivot_w_e_15 [3];
  logic                           zero_15 [3];
  logic [KAPPA_MANT_W-1:0]        kappa_m_22 [3];
  logic [KAPPA_EXP_W-1:0]         kappa_e_22 [3];
  logic [WEIGHT_W-1:0]            target_w_24 [3];

  for (genvar t = 0; t < 3; t++) begin : g_rot
    if (t < ROTS) begin : g_used
      localparam int Q = COLUMN + 1 + t;

      // ----------------------------------------------------------------------
      // Operands of the pivot and target rows
      // ----------------------------------------------------------------------

      logic [1:0]         after_idx;
      logic [1:0]         target_idx;
      logic signed [15:0] a_re_12;
      logic signed [15:0] a_im_12;
      logic signed [15:0] b_re_12;
      logic signed [15:0] b_im_12;
      logic [15:0]        a_recip_12;
      exponent_t          mu_exp_12;
      exponent_t          a_inverse_e_12;
      logic [15:0]        a_magnitude_m_12;
      exponent_t          a_magnitude_e_12;
      logic               zero_12;

      assign after_idx        = pivot_after_12[t];
      assign target_idx       = target_12[t];
      assign a_re_12          = top_re_d[after_idx][9];
      assign a_im_12          = top_im_d[after_idx][9];
      assign b_re_12          = top_re_d[target_idx][9];
      assign b_im_12          = top_im_d[target_idx][9];
      assign a_recip_12       = recip_12[after_idx];
      assign mu_exp_12        = exponent_t'(-16) - power_e_d[after_idx][6]
                              + exponent_t'(shift_d[after_idx][6]) - exponent_t'(shift_d[target_idx][6]);
      assign a_inverse_e_12   = exponent_t'(-31) - magnitude_e_d[after_idx][6];
      assign a_magnitude_m_12 = power_m_d[after_idx][6];
      assign a_magnitude_e_12 = magnitude_e_d[after_idx][6];
      assign zero_12          = prefix_m_12[Q] == 16'd0;

      // ----------------------------------------------------------------------
      // Pivot weight after the rotation
      // ----------------------------------------------------------------------

      logic signed [33:0] pivot_w_p_14;
      exponent_t          pivot_w_e_14;
      exponent_t          pivot_w_e_13;
      logic               zero_13;
      logic               zero_14;

      qrd_mult #(.A_W(17), .B_W(17)) u_pivot_weight (
        .clk         (clk),
        .in_a        ($signed({1'b0, prefix_m_12[Q]})),
        .in_b        ($signed({1'b0, a_recip_12})),
        .out_product (pivot_w_p_14)
      );

      always_ff @(posedge clk) begin
        pivot_w_e_13 <= prefix_e_12[Q] + a_inverse_e_12;
        pivot_w_e_14 <= pivot_w_e_13;
        zero_13      <= zero_12;
        zero_14      <= zero_13;
        zero_15[t]   <= zero_14;
        if (pivot_w_p_14[31]) begin
          pivot_w_m_15[t] <= pivot_w_p_14[31:16];
          pivot_w_e_15[t] <= pivot_w_e_14 + exponent_t'(16);
        end else begin
          pivot_w_m_15[t] <= pivot_w_p_14[30:15];
          pivot_w_e_15[t] <= pivot_w_e_14 + exponent_t'(15);
        end
      end

      // ----------------------------------------------------------------------
      // mu = b conj(a) / |a|^2
      // ----------------------------------------------------------------------

      logic signed [33:0] product_rr_14;
      logic signed [33:0] product_ii_14;
      logic signed [33:0] product_ir_14;
      logic signed [33:0] product_ri_14;
      logic signed [17:0] num_re_15;
      logic signed [17:0] num_im_15;
      logic [15:0]        a_recip_d [3];
      exponent_t          mu_exp_d [5];
      logic               zero_d [8];

      qrd_mult #(.A_W(17), .B_W(17)) u_rr (
        .clk (clk), .in_a (17'(b_re_12)), .in_b (17'(a_re_12)), .out_product (product_rr_14));
      qrd_mult #(.A_W(17), .B_W(17)) u_ii (
        .clk (clk), .in_a (17'(b_im_12)), .in_b (17'(a_im_12)), .out_product (product_ii_14));
      qrd_mult #(.A_W(17), .B_W(17)) u_ir (
        .clk (clk), .in_a (17'(b_im_12)), .in_b (17'(a_re_12)), .out_product (product_ir_14));
      qrd_mult #(.A_W(17), .B_W(17)) u_ri (
        .clk (clk), .in_a (17'(b_re_12)), .in_b (17'(a_im_12)), .out_product (product_ri_14));

      always_ff @(posedge clk) begin
        a_recip_d[0] <= a_recip_12;
        a_recip_d[1] <= a_recip_d[0];
        a_recip_d[2] <= a_recip_d[1];
        mu_exp_d[0]  <= mu_exp_12;
        zero_d[0]    <= zero_12;
        for (int s = 1; s < 5; s++) begin
          mu_exp_d[s] <= mu_exp_d[s-1];
        end
        for (int s = 1; s < 8; s++) begin
          zero_d[s] <= zero_d[s-1];
        end
        num_re_15 <= 18'((product_rr_14 + product_ii_14) >>> 15);
        num_im_15 <= 18'((product_ir_14 - product_ri_14) >>> 15);
      end

      logic signed [35:0] mu_p_re_17;
      logic signed [35:0] mu_p_im_17;

      qrd_mult #(.A_W(18), .B_W(18)) u_mu_re (
        .clk (clk), .in_a (num_re_15), .in_b ($signed({2'b00, a_recip_d[2]})), .out_product (mu_p_re_17));
      qrd_mult #(.A_W(18), .B_W(18)) u_mu_im (
        .clk (clk), .in_a (num_im_15), .in_b ($signed({2'b00, a_recip_d[2]})), .out_product (mu_p_im_17));

      assign mu_x_re_17[t] = zero_d[4] ? '0 : 35'(mu_p_re_17);
      assign mu_x_im_17[t] = zero_d[4] ? '0 : 35'(mu_p_im_17);
      assign mu_exp_17[t]  = mu_exp_d[4];

      // ----------------------------------------------------------------------
      // kappa = d_t |a|^2 / S
      // ----------------------------------------------------------------------

      logic [15:0] previous_w_m_15;
      exponent_t   previous_w_e_15;
      logic [15:0] target_w_m_15;
      exponent_t   target_w_e_15;
      logic [15:0] pre_w_m_15;
      exponent_t   pre_w_e_15;
      logic        swap_d [9];
      logic [15:0] magnitude_m_d [3];
      exponent_t   magnitude_e_d3 [3];

      always_ff @(posedge clk) begin
        swap_d[0]         <= swap_12[t];
        magnitude_m_d[0]  <= a_magnitude_m_12;
        magnitude_e_d3[0] <= a_magnitude_e_12;
        for (int s = 1; s < 9; s++) begin
          swap_d[s] <= swap_d[s-1];
        end
        for (int s = 1; s < 3; s++) begin
          magnitude_m_d[s]  <= magnitude_m_d[s-1];
          magnitude_e_d3[s] <= magnitude_e_d3[s-1];
        end
      end

      // Pivot weight before this rotation: the input weight of row COLUMN
      // until the column has energy, then the previous rotation's result
      if (t == 0) begin : g_first
        assign previous_w_m_15 = weight_m_d[COLUMN][9];
        assign previous_w_e_15 = weight_e_d[COLUMN][9];
      end else begin : g_later
        assign previous_w_m_15 = zero_15[t-1] ? weight_m_d[COLUMN][9] : pivot_w_m_15[t-1];
        assign previous_w_e_15 = zero_15[t-1] ? weight_e_d[COLUMN][9] : pivot_w_e_15[t-1];
      end

      assign target_w_m_15 = swap_d[2] ? previous_w_m_15 : weight_m_d[Q][9];
      assign target_w_e_15 = swap_d[2] ? previous_w_e_15 : weight_e_d[Q][9];
      assign pre_w_m_15    = swap_d[2] ? weight_m_d[Q][9] : previous_w_m_15;
      assign pre_w_e_15    = swap_d[2] ? weight_e_d[Q][9] : previous_w_e_15;

      logic signed [33:0] first_p_17;
      exponent_t          first_e_16;
      exponent_t          first_e_17;
      logic [15:0]        first_m_18;
      exponent_t          first_e_18;

      qrd_mult #(.A_W(17), .B_W(17)) u_kappa_first (
        .clk         (clk),
        .in_a        ($signed({1'b0, target_w_m_15})),
        .in_b        ($signed({1'b0, magnitude_m_d[2]})),
        .out_product (first_p_17)
      );

      always_ff @(posedge clk) begin
        first_e_16 <= target_w_e_15 + magnitude_e_d3[2];
        first_e_17 <= first_e_16;
        if (first_p_17[31]) begin
          first_m_18 <= first_p_17[31:16];
          first_e_18 <= first_e_17 + exponent_t'(16);
        end else begin
          first_m_18 <= first_p_17[30:15];
          first_e_18 <= first_e_17 + exponent_t'(15);
        end
      end

      exponent_t prefix_e_d [7];

      always_ff @(posedge clk) begin
        prefix_e_d[0] <= prefix_e_12[Q];
        for (int s = 1; s < 7; s++) begin
          prefix_e_d[s] <= prefix_e_d[s-1];
        end
      end

      logic signed [33:0] kappa_p_20;
      exponent_t          kappa_e_19;
      exponent_t          kappa_e_20;
      logic [15:0]        kappa_m_21;
      exponent_t          kappa_e_21;
      logic               zero_21;

      qrd_mult #(.A_W(17), .B_W(17)) u_kappa_second (
        .clk         (clk),
        .in_a        ($signed({1'b0, first_m_18})),
        .in_b        ($signed({1'b0, prefix_recip_18[t]})),
        .out_product (kappa_p_20)
      );

      // prefix_e_d[5] is stage 18
      always_ff @(posedge clk) begin
        kappa_e_19 <= first_e_18 + exponent_t'(-31) - prefix_e_d[5];
        kappa_e_20 <= kappa_e_19;
        zero_21    <= zero_d[7];
        if (kappa_p_20[31]) begin
          kappa_m_21 <= kappa_p_20[31:16];
          kappa_e_21 <= kappa_e_20 + exponent_t'(16);
        end else begin
          kappa_m_21 <= kappa_p_20[30:15];
          kappa_e_21 <= kappa_e_20 + exponent_t'(15);
        end
      end

      // Record form: K = round(m / 2^7), kappa = K * 2^-(KE + 2)
      always_ff @(posedge clk) begin
        logic [9:0] mant;
        exponent_t  field;
        mant  = 10'((17'(kappa_m_21) + 17'd64) >> 7);
        field = -(kappa_e_21 + exponent_t'(7)) - exponent_t'(2);
        if (mant == 10'd512) begin
          mant  = 10'd256;
          field = field - exponent_t'(1);
        end
        if (zero_21 || field > exponent_t'(31)) begin
          kappa_m_22[t] <= '0;
          kappa_e_22[t] <= '0;
        end else if (field < exponent_t'(0)) begin
          kappa_m_22[t] <= '1;
          kappa_e_22[t] <= '0;
        end else begin
          kappa_m_22[t] <= mant[KAPPA_MANT_W-1:0];
          kappa_e_22[t] <= field[KAPPA_EXP_W-1:0];
        end
      end

      // ----------------------------------------------------------------------
      // Target weight after the rotation
      // ----------------------------------------------------------------------

      logic [15:0] pre_w_m_d [6];
      exponent_t   pre_w_e_d [6];
      logic [15:0] own_w_m_d [8];
      exponent_t   own_w_e_d [8];

      always_ff @(posedge clk) begin
        pre_w_m_d[0] <= pre_w_m_15;
        pre_w_e_d[0] <= pre_w_e_15;
        own_w_m_d[0] <= weight_m_d[Q][9];
        own_w_e_d[0] <= weight_e_d[Q][9];
        for (int s = 1; s < 6; s++) begin
          pre_w_m_d[s] <= pre_w_m_d[s-1];
          pre_w_e_d[s] <= pre_w_e_d[s-1];
        end
        for (int s = 1; s < 8; s++) begin
          own_w_m_d[s] <= own_w_m_d[s-1];
          own_w_e_d[s] <= own_w_e_d[s-1];
        end
      end

      logic signed [33:0] target_p_23;
      exponent_t          target_e_22;
      exponent_t          target_e_23;
      logic               zero_22;
      logic               zero_23;

      // pre_w_*_d[5] is stage 21
      qrd_mult #(.A_W(17), .B_W(17)) u_target_weight (
        .clk         (clk),
        .in_a        ($signed({1'b0, pre_w_m_d[5]})),
        .in_b        ($signed({1'b0, kappa_m_21})),
        .out_product (target_p_23)
      );

      always_ff @(posedge clk) begin
        target_e_22 <= pre_w_e_d[5] + kappa_e_21;
        target_e_23 <= target_e_22;
        zero_22     <= zero_21;
        zero_23     <= zero_22;
        if (zero_23) begin
          target_w_24[t] <= pack_weight(own_w_m_d[7], own_w_e_d[7]);
        end else if (target_p_23[31]) begin
          target_w_24[t] <= pack_weight(target_p_23[31:16], target_e_23 + exponent_t'(16));
        end else begin
          target_w_24[t] <= pack_weight(target_p_23[30:15], target_e_23 + exponent_t'(15));
        end
      end

    end else begin : g_unused
      assign mu_x_re_17[t]   = '0;
      assign mu_x_im_17[t]   = '0;
      assign mu_exp_17[t]    = '0;
      assign pivot_w_m_15[t] = '0;
      assign pivot_w_e_15[t] = '0;
      assign zero_15[t]      = 1'b1;
      assign kappa_m_22[t]   = '0;
      assign kappa_e_22[t]   = '0;
      assign target_w_24[t]  = '0;
    end
  end

  // ==========================================================================
  // Shared mu shift of the column
  // ==========================================================================

  localparam exponent_t MU_SHIFT_MAX = exponent_t'(MU_SHIFT_MIN + (1 << MU_EXP_W) - 1);

  function automatic exponent_t part_fit(input logic signed [34:0] part, input exponent_t exponent);
    logic [47:0] magnitude;
    exponent_t   length;
    magnitude = {13'd0, part ^ {35{part[34]}}};
    length    = exponent_t'(48) - exponent_t'(leading_zeros(magnitude));
    return exponent_t'(13) - exponent - length;
  endfunction

  logic signed [34:0] mu_x_re_18 [3];
  logic signed [34:0] mu_x_im_18 [3];
  exponent_t          mu_exp_18 [3];
  exponent_t          mu_shift_18;

  always_ff @(posedge clk) begin
    exponent_t shift;
    shift = MU_SHIFT_MAX;
    for (int t = 0; t < 3; t++) begin
      if (mu_x_re_17[t] != 0 && part_fit(mu_x_re_17[t], mu_exp_17[t]) < shift) begin
        shift = part_fit(mu_x_re_17[t], mu_exp_17[t]);
      end
      if (mu_x_im_17[t] != 0 && part_fit(mu_x_im_17[t], mu_exp_17[t]) < shift) begin
        shift = part_fit(mu_x_im_17[t], mu_exp_17[t]);
      end
    end
    if (shift < exponent_t'(MU_SHIFT_MIN)) begin
      shift = exponent_t'(MU_SHIFT_MIN);
    end
    mu_shift_18 <= shift;
    mu_x_re_18  <= mu_x_re_17;
    mu_x_im_18  <= mu_x_im_17;
    mu_exp_18   <= mu_exp_17;
  end

  function automatic logic signed [MU_W-1:0] round_mu(input logic signed [34:0] part, input exponent_t amount);
    logic signed [35:0] partial;
    logic signed [35:0] rounded;
    if (amount <= 0) begin
      rounded = 36'(part) <<< (-amount);
    end else if (amount > 35) begin
      rounded = '0;
    end else begin
      partial = 36'(part) >>> (amount - 1);
      rounded = (partial + 36'sd1) >>> 1;
    end
    if (rounded > 36'sd8191) begin
      return MU_W'(8191);
    end
    if (rounded < -36'sd8192) begin
      return MU_W'(-8192);
    end
    return rounded[MU_W-1:0];
  endfunction

  logic [MU_EXP_W-1:0] mu_field_19;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 3; t++) begin
      mu_re_19[t] <= round_mu(mu_x_re_18[t], -(mu_exp_18[t] + mu_shift_18));
      mu_im_19[t] <= round_mu(mu_x_im_18[t], -(mu_exp_18[t] + mu_shift_18));
    end
    mu_field_19 <= MU_EXP_W'(mu_shift_18 - exponent_t'(MU_SHIFT_MIN));
  end

  // ==========================================================================
  // Outputs at stage 24
  // ==========================================================================

  // Pivot weight of row COLUMN after the last rotation
  logic [WEIGHT_W-1:0] pivot_w_15;

  if (ROTS > 0) begin : g_pivot_weight
    assign pivot_w_15 = zero_15[ROTS-1] ? pack_weight(weight_m_d[COLUMN][9], weight_e_d[COLUMN][9])
                                        : pack_weight(pivot_w_m_15[ROTS-1], pivot_w_e_15[ROTS-1]);
  end else begin : g_no_rotation
    assign pivot_w_15 = pack_weight(weight_m_d[COLUMN][9], weight_e_d[COLUMN][9]);
  end

  logic [WEIGHT_W-1:0] pivot_w_24;
  logic [WEIGHT_W-1:0] other_w_24 [4];

  qrd_arith_pipe #(.WIDTH(WEIGHT_W), .DEPTH(9)) u_pivot_w_24 (
    .clk (clk), .in_data (pivot_w_15), .out_data (pivot_w_24));

  for (genvar i = 0; i < 4; i++) begin : g_other_weight
    qrd_arith_pipe #(.WIDTH(WEIGHT_W), .DEPTH(9)) u_other_w_24 (
      .clk (clk), .in_data (pack_weight(weight_m_d[i][9], weight_e_d[i][9])), .out_data (other_w_24[i]));
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (i < COLUMN) begin
        out_weight[i] = other_w_24[i];
      end else if (i == COLUMN) begin
        out_weight[i] = pivot_w_24;
      end else begin
        out_weight[i] = target_w_24[i - COLUMN - 1];
      end
    end
  end

  // Record fields
  logic [3*(1 + 2*MU_W + KAPPA_MANT_W + KAPPA_EXP_W) + MU_EXP_W - 1:0] fields_19;
  logic [3*(1 + 2*MU_W + KAPPA_MANT_W + KAPPA_EXP_W) + MU_EXP_W - 1:0] fields_24;
  logic [3*(KAPPA_MANT_W + KAPPA_EXP_W) - 1:0] kappa_22;
  logic [3*(KAPPA_MANT_W + KAPPA_EXP_W) - 1:0] kappa_24;
  logic [2:0] swap_19;

  qrd_arith_pipe #(.WIDTH(3), .DEPTH(7)) u_swap_19 (
    .clk (clk), .in_data ({swap_12[2], swap_12[1], swap_12[0]}), .out_data (swap_19));

  assign fields_19 = {mu_field_19,
                      swap_19[2], mu_re_19[2], mu_im_19[2],
                      swap_19[1], mu_re_19[1], mu_im_19[1],
                      swap_19[0], mu_re_19[0], mu_im_19[0],
                      {3*(KAPPA_MANT_W + KAPPA_EXP_W){1'b0}}};
  assign kappa_22  = {kappa_m_22[2], kappa_e_22[2], kappa_m_22[1], kappa_e_22[1],
                      kappa_m_22[0], kappa_e_22[0]};

  qrd_arith_pipe #(.WIDTH($bits(fields_19)), .DEPTH(5)) u_fields_24 (
    .clk (clk), .in_data (fields_19), .out_data (fields_24));

  qrd_arith_pipe #(.WIDTH($bits(kappa_22)), .DEPTH(2)) u_kappa_24 (
    .clk (clk), .in_data (kappa_22), .out_data (kappa_24));

  assign out_mu_exp = fields_24[$bits(fields_24)-1 -: MU_EXP_W];

  for (genvar t = 0; t < 3; t++) begin : g_out_rot
    localparam int BASE = 3*(KAPPA_MANT_W + KAPPA_EXP_W) + t*(1 + 2*MU_W);
    assign out_mu_im[t]      = fields_24[BASE +: MU_W];
    assign out_mu_re[t]      = fields_24[BASE + MU_W +: MU_W];
    assign out_swap[t]       = fields_24[BASE + 2*MU_W];
    assign out_kappa_exp[t]  = kappa_24[t*(KAPPA_MANT_W + KAPPA_EXP_W) +: KAPPA_EXP_W];
    assign out_kappa_mant[t] = kappa_24[t*(KAPPA_MANT_W + KAPPA_EXP_W) + KAPPA_EXP_W +: KAPPA_MANT_W];
  end

  // Pivot value and column energy; u_*_d[i][10] is stage 12
  logic [2*LANE_W-1:0] pivot_12;
  logic [2*LANE_W-1:0] pivot_24;
  logic [ENERGY_W-1:0] energy_12;

  assign pivot_12  = {u_re_d[last_pivot_12][10], u_im_d[last_pivot_12][10]};
  assign energy_12 = {prefix_e_12[3][ENERGY_EXP_W-1:0], prefix_m_12[3]};

  qrd_arith_pipe #(.WIDTH(2*LANE_W + ENERGY_W), .DEPTH(12)) u_pivot_24 (
    .clk (clk), .in_data ({pivot_12, energy_12}), .out_data ({pivot_24, out_energy}));

  assign out_pivot_re = pivot_24[2*LANE_W-1:LANE_W];
  assign out_pivot_im = pivot_24[LANE_W-1:0];

  // ==========================================================================
  // Valid
  // ==========================================================================

  logic [BOUNDARY_LAT-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[BOUNDARY_LAT-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[BOUNDARY_LAT-1];

endmodule
