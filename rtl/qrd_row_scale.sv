// ============================================================================
// qrd_row_scale.sv
// Row scale g and diagonal entry of one row
// ============================================================================

module qrd_row_scale
  import qrd_arith_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic        [WEIGHT_W-1:0]  in_weight,
  input  logic        [ENERGY_W-1:0]  in_energy,
  input  logic signed [LANE_W-1:0]    in_pivot_re,
  input  logic signed [LANE_W-1:0]    in_pivot_im,
  output logic                        out_valid,
  output logic signed [G_MANT_W-1:0]  out_g_re,
  output logic signed [G_MANT_W-1:0]  out_g_im,
  output logic        [G_EXP_W-1:0]   out_g_exp,
  output logic        [OUT_W-1:0]     out_diag
);

  localparam int ROOT_LAT = 9;
  localparam int MULT_LAT = 2;

  typedef logic signed [9:0] exponent_t;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic [15:0]        weight_mant_1;
  exponent_t          weight_exp_1;
  logic [15:0]        energy_mant_1;
  exponent_t          energy_exp_1;
  logic signed [LANE_W-1:0] pivot_re_1;
  logic signed [LANE_W-1:0] pivot_im_1;

  always_ff @(posedge clk) begin
    weight_mant_1 <= in_weight[WEIGHT_MANT_W-1:0];
    weight_exp_1  <= exponent_t'($signed(in_weight[WEIGHT_W-1:WEIGHT_MANT_W])) - exponent_t'(15);
    energy_mant_1 <= in_energy[ENERGY_MANT_W-1:0];
    energy_exp_1  <= exponent_t'($signed(in_energy[ENERGY_W-1:ENERGY_MANT_W]));
    pivot_re_1    <= in_pivot_re;
    pivot_im_1    <= in_pivot_im;
  end

  // --------------------------------------------------------------------------
  // Root operand and pivot normalization
  // --------------------------------------------------------------------------

  // A zero energy takes the root of the weight, so g = sqrt(d) keeps the row
  logic               zero_1;
  logic [15:0]        root_mant_1;
  exponent_t          root_exp_1;
  logic [20:0]        pivot_flags_1;
  logic [5:0]         pivot_shift_1;
  logic signed [LANE_W-1:0] pivot_re_shifted_1;
  logic signed [LANE_W-1:0] pivot_im_shifted_1;

  assign zero_1        = energy_mant_1 == 16'd0;
  assign root_mant_1   = zero_1 ? weight_mant_1 : energy_mant_1;
  assign root_exp_1    = zero_1 ? weight_exp_1 : energy_exp_1;
  assign pivot_flags_1 = (pivot_re_1[20:0] ^ {21{pivot_re_1[21]}})
                       | (pivot_im_1[20:0] ^ {21{pivot_im_1[21]}});
  assign pivot_shift_1 = leading_zeros({pivot_flags_1, 27'd0}) > 6'd21 ? 6'd21
                       : leading_zeros({pivot_flags_1, 27'd0});
  assign pivot_re_shifted_1 = pivot_re_1 <<< pivot_shift_1;
  assign pivot_im_shifted_1 = pivot_im_1 <<< pivot_shift_1;

  logic               zero_2;
  logic [16:0]        root_in_2;
  exponent_t          half_2;
  logic signed [15:0] top_re_2;
  logic signed [15:0] top_im_2;
  logic [5:0]         shift_2;
  logic [15:0]        weight_mant_2;
  exponent_t          weight_exp_2;
  logic [15:0]        energy_mant_2;
  exponent_t          energy_exp_2;

  always_ff @(posedge clk) begin
    zero_2        <= zero_1;
    root_in_2     <= root_exp_1[0] ? {1'b0, root_mant_1} : {root_mant_1, 1'b0};
    half_2        <= root_exp_1[0] ? (root_exp_1 + exponent_t'(15)) >>> 1
                                   : (root_exp_1 + exponent_t'(14)) >>> 1;
    top_re_2      <= zero_1 ? 16'sd16384 : pivot_re_shifted_1[LANE_W-1:LANE_W-16];
    top_im_2      <= zero_1 ? 16'sd0 : pivot_im_shifted_1[LANE_W-1:LANE_W-16];
    shift_2       <= zero_1 ? 6'd20 : pivot_shift_1;
    weight_mant_2 <= weight_mant_1;
    weight_exp_2  <= weight_exp_1;
    energy_mant_2 <= energy_mant_1;
    energy_exp_2  <= energy_exp_1;
  end

  // --------------------------------------------------------------------------
  // Inverse square root
  // --------------------------------------------------------------------------

  logic [15:0] root_raw;

  qrd_rsqrt u_rsqrt (
    .clk      (clk),
    .in_mant  (root_in_2),
    .out_root (root_raw)
  );

  // Operands wait beside the root
  logic               zero_d      [ROOT_LAT];
  exponent_t          half_d      [ROOT_LAT];
  logic signed [15:0] top_re_d    [ROOT_LAT];
  logic signed [15:0] top_im_d    [ROOT_LAT];
  logic [5:0]         shift_d     [ROOT_LAT];
  logic [15:0]        weight_m_d  [ROOT_LAT];
  exponent_t          weight_e_d  [ROOT_LAT];
  logic [15:0]        energy_m_d  [ROOT_LAT];
  exponent_t          energy_e_d  [ROOT_LAT];

  always_ff @(posedge clk) begin
    zero_d[0]     <= zero_2;
    half_d[0]     <= half_2;
    top_re_d[0]   <= top_re_2;
    top_im_d[0]   <= top_im_2;
    shift_d[0]    <= shift_2;
    weight_m_d[0] <= weight_mant_2;
    weight_e_d[0] <= weight_exp_2;
    energy_m_d[0] <= energy_mant_2;
    energy_e_d[0] <= energy_exp_2;
    for (int i = 1; i < ROOT_LAT; i++) begin
      zero_d[i]     <= zero_d[i-1];
      half_d[i]     <= half_d[i-1];
      top_re_d[i]   <= top_re_d[i-1];
      top_im_d[i]   <= top_im_d[i-1];
      shift_d[i]    <= shift_d[i-1];
      weight_m_d[i] <= weight_m_d[i-1];
      weight_e_d[i] <= weight_e_d[i-1];
      energy_m_d[i] <= energy_m_d[i-1];
      energy_e_d[i] <= energy_e_d[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Root times energy and times weight
  // --------------------------------------------------------------------------

  logic [15:0] root_mant;
  exponent_t   root_exp;

  // The root is at least 2^15 for every input mantissa (checked over all of
  // them on the model), so it needs no normalization.
  assign root_mant = root_raw;
  assign root_exp  = exponent_t'(-16) - half_d[ROOT_LAT-1];

  logic signed [33:0] diag_product;
  logic signed [33:0] scale_product;

  qrd_mult #(.A_W(17), .B_W(17)) u_diag_mult (
    .clk         (clk),
    .in_a        ($signed({1'b0, energy_m_d[ROOT_LAT-1]})),
    .in_b        ($signed({1'b0, root_mant})),
    .out_product (diag_product)
  );

  qrd_mult #(.A_W(17), .B_W(17)) u_scale_mult (
    .clk         (clk),
    .in_a        ($signed({1'b0, weight_m_d[ROOT_LAT-1]})),
    .in_b        ($signed({1'b0, root_mant})),
    .out_product (scale_product)
  );

  exponent_t          diag_exp_d  [MULT_LAT];
  exponent_t          scale_exp_d [MULT_LAT];
  logic               zero_m      [MULT_LAT];
  logic signed [15:0] top_re_m    [MULT_LAT];
  logic signed [15:0] top_im_m    [MULT_LAT];
  logic [5:0]         shift_m     [MULT_LAT];

  always_ff @(posedge clk) begin
    diag_exp_d[0]  <= energy_e_d[ROOT_LAT-1] + root_exp;
    scale_exp_d[0] <= weight_e_d[ROOT_LAT-1] + root_exp;
    zero_m[0]      <= zero_d[ROOT_LAT-1];
    top_re_m[0]    <= top_re_d[ROOT_LAT-1];
    top_im_m[0]    <= top_im_d[ROOT_LAT-1];
    shift_m[0]     <= shift_d[ROOT_LAT-1];
    for (int i = 1; i < MULT_LAT; i++) begin
      diag_exp_d[i]  <= diag_exp_d[i-1];
      scale_exp_d[i] <= scale_exp_d[i-1];
      zero_m[i]      <= zero_m[i-1];
      top_re_m[i]    <= top_re_m[i-1];
      top_im_m[i]    <= top_im_m[i-1];
      shift_m[i]     <= shift_m[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Diagonal entry and normalized scale
  // --------------------------------------------------------------------------

  logic [15:0] diag_mant;
  exponent_t   diag_exp;
  logic [15:0] scale_mant;
  exponent_t   scale_exp;
  exponent_t   diag_amount;
  logic [17:0] diag_rounded;

  assign diag_mant = diag_product[31] ? diag_product[31:16] : diag_product[30:15];
  assign diag_exp  = diag_product[31] ? diag_exp_d[MULT_LAT-1] + exponent_t'(16)
                                      : diag_exp_d[MULT_LAT-1] + exponent_t'(15);
  assign scale_mant = scale_product[31] ? scale_product[31:16] : scale_product[30:15];
  assign scale_exp  = scale_product[31] ? scale_exp_d[MULT_LAT-1] + exponent_t'(16)
                                        : scale_exp_d[MULT_LAT-1] + exponent_t'(15);
  assign diag_amount = exponent_t'(2) - diag_exp;

  always_comb begin
    if (diag_amount <= 0) begin
      diag_rounded = 18'h3ffff;
    end else if (diag_amount > 18) begin
      diag_rounded = '0;
    end else begin
      diag_rounded = 18'((({2'b00, diag_mant} >> (diag_amount - exponent_t'(1))) + 18'd1) >> 1);
    end
  end

  logic [OUT_W-1:0]   diag_3;
  logic [15:0]        scale_mant_3;
  exponent_t          scale_exp_3;
  logic signed [15:0] top_re_3;
  logic signed [15:0] top_im_3;
  logic [5:0]         shift_3;

  always_ff @(posedge clk) begin
    diag_3       <= (zero_m[MULT_LAT-1] || diag_rounded > 18'd32767) ?
                    (zero_m[MULT_LAT-1] ? '0 : OUT_W'(32767)) : diag_rounded[OUT_W-1:0];
    scale_mant_3 <= scale_mant;
    scale_exp_3  <= scale_exp;
    top_re_3     <= top_re_m[MULT_LAT-1];
    top_im_3     <= top_im_m[MULT_LAT-1];
    shift_3      <= shift_m[MULT_LAT-1];
  end

  // --------------------------------------------------------------------------
  // g = scale * conj(pivot)
  // --------------------------------------------------------------------------

  logic signed [33:0] raw_re;
  logic signed [33:0] raw_im_neg;

  qrd_mult #(.A_W(17), .B_W(17)) u_g_re (
    .clk         (clk),
    .in_a        ($signed({1'b0, scale_mant_3})),
    .in_b        (17'(top_re_3)),
    .out_product (raw_re)
  );

  qrd_mult #(.A_W(17), .B_W(17)) u_g_im (
    .clk         (clk),
    .in_a        ($signed({1'b0, scale_mant_3})),
    .in_b        (17'(top_im_3)),
    .out_product (raw_im_neg)
  );

  exponent_t  raw_exp_d  [MULT_LAT];
  logic [OUT_W-1:0] diag_d [MULT_LAT];

  always_ff @(posedge clk) begin
    raw_exp_d[0] <= scale_exp_3 + exponent_t'(6) - exponent_t'(shift_3);
    diag_d[0]    <= diag_3;
    for (int i = 1; i < MULT_LAT; i++) begin
      raw_exp_d[i] <= raw_exp_d[i-1];
      diag_d[i]    <= diag_d[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Shared shift of the two parts
  // --------------------------------------------------------------------------

  logic signed [33:0] raw_im;
  exponent_t          raw_exp;
  exponent_t          fit_re;
  exponent_t          fit_im;
  exponent_t          fit;

  assign raw_im  = -raw_im_neg;
  assign raw_exp = raw_exp_d[MULT_LAT-1];

  // Shift that leaves a part within 10 bits besides its sign
  function automatic exponent_t part_fit(input logic signed [33:0] part, input exponent_t exponent);
    logic [47:0] magnitude;
    exponent_t   length;
    magnitude = {14'd0, part[33:0] ^ {34{part[33]}}};
    length    = exponent_t'(48) - exponent_t'(leading_zeros(magnitude));
    return exponent_t'(10) - exponent - length;
  endfunction

  localparam exponent_t SHIFT_MAX = exponent_t'(G_SHIFT_MIN + (1 << G_EXP_W) - 1);

  always_comb begin
    fit_re = (raw_re == 0) ? SHIFT_MAX : part_fit(raw_re, raw_exp);
    fit_im = (raw_im == 0) ? SHIFT_MAX : part_fit(raw_im, raw_exp);
    fit    = (fit_re < fit_im) ? fit_re : fit_im;
    if (fit > SHIFT_MAX) begin
      fit = SHIFT_MAX;
    end
    if (fit < exponent_t'(G_SHIFT_MIN)) begin
      fit = exponent_t'(G_SHIFT_MIN);
    end
  end

  logic signed [33:0] raw_re_4;
  logic signed [33:0] raw_im_4;
  exponent_t          amount_4;
  exponent_t          fit_4;
  logic [OUT_W-1:0]   diag_4;

  always_ff @(posedge clk) begin
    raw_re_4 <= raw_re;
    raw_im_4 <= raw_im;
    amount_4 <= -(raw_exp + fit);
    fit_4    <= fit;
    diag_4   <= diag_d[MULT_LAT-1];
  end

  // --------------------------------------------------------------------------
  // Round at the shift and at one less, keep the one in range
  // --------------------------------------------------------------------------

  function automatic logic signed [34:0] round_part(input logic signed [33:0] part, input exponent_t amount);
    logic signed [34:0] partial;
    if (amount <= 0) begin
      return 35'(part) <<< (-amount);
    end
    if (amount > 34) begin
      return '0;
    end
    partial = 35'(part) >>> (amount - 1);
    return (partial + 35'sd1) >>> 1;
  endfunction

  function automatic logic signed [G_MANT_W-1:0] saturate_g(input logic signed [34:0] value);
    if (value > 35'sd1023) begin
      return G_MANT_W'(1023);
    end
    if (value < -35'sd1024) begin
      return G_MANT_W'(-1024);
    end
    return value[G_MANT_W-1:0];
  endfunction

  logic signed [34:0] fine_re;
  logic signed [34:0] fine_im;
  logic signed [34:0] coarse_re;
  logic signed [34:0] coarse_im;
  logic               use_coarse;

  assign fine_re    = round_part(raw_re_4, amount_4);
  assign fine_im    = round_part(raw_im_4, amount_4);
  assign coarse_re  = round_part(raw_re_4, amount_4 + exponent_t'(1));
  assign coarse_im  = round_part(raw_im_4, amount_4 + exponent_t'(1));
  assign use_coarse = (fit_4 > exponent_t'(G_SHIFT_MIN)) && (fine_re > 35'sd1023 || fine_im > 35'sd1023);

  always_ff @(posedge clk) begin
    out_g_re  <= use_coarse ? saturate_g(coarse_re) : saturate_g(fine_re);
    out_g_im  <= use_coarse ? saturate_g(coarse_im) : saturate_g(fine_im);
    out_g_exp <= use_coarse ? G_EXP_W'(fit_4 - exponent_t'(G_SHIFT_MIN + 1))
                            : G_EXP_W'(fit_4 - exponent_t'(G_SHIFT_MIN));
    out_diag  <= diag_4;
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  localparam int VALID_DEPTH = 2 + ROOT_LAT + MULT_LAT + 1 + MULT_LAT + 1 + 1;

  logic [VALID_DEPTH-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VALID_DEPTH-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[VALID_DEPTH-1];

endmodule
