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

  localparam int ROOT_LAT = 3;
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
  logic [5:0]         pivot_shift_1;

  // The pivot's leading bits are counted on the inputs, and the shift
  // follows in the next cycle.
  always_ff @(posedge clk) begin
    logic [20:0] flags;
    logic [5:0]  count;
    flags         = (in_pivot_re[20:0] ^ {21{in_pivot_re[21]}})
                  | (in_pivot_im[20:0] ^ {21{in_pivot_im[21]}});
    count         = leading_zeros({flags, 27'd0});
    pivot_shift_1 <= (count > 6'd21) ? 6'd21 : count;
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
  logic signed [LANE_W-1:0] pivot_re_shifted_1;
  logic signed [LANE_W-1:0] pivot_im_shifted_1;

  assign zero_1        = energy_mant_1 == 16'd0;
  assign root_mant_1   = zero_1 ? weight_mant_1 : energy_mant_1;
  assign root_exp_1    = zero_1 ? weight_exp_1 : energy_exp_1;
  assign pivot_re_shifted_1 = pivot_re_1 <<< pivot_shift_1;
  assign pivot_im_shifted_1 = pivot_im_1 <<< pivot_shift_1;

  // The root's seed is looked up from the select in this cycle
  logic [16:0]        root_in_1;

  assign root_in_1 = root_exp_1[0] ? {1'b0, root_mant_1} : {root_mant_1, 1'b0};

  logic               zero_2;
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
    .in_mant  (root_in_1),
    .out_root (root_raw)
  );

  // Operands wait beside the root. The root's exponent, -16 - half, is
  // taken into the diagonal shift and the scale exponent before the wait.
  logic               zero_d      [ROOT_LAT];
  logic signed [15:0] top_re_d    [ROOT_LAT];
  logic signed [15:0] top_im_d    [ROOT_LAT];
  logic [5:0]         shift_d     [ROOT_LAT];
  logic [15:0]        weight_m_d  [ROOT_LAT];
  exponent_t          scale_e_d   [ROOT_LAT];
  logic [15:0]        energy_m_d  [ROOT_LAT];
  exponent_t          diag_e_d    [ROOT_LAT];

  always_ff @(posedge clk) begin
    zero_d[0]     <= zero_2;
    top_re_d[0]   <= top_re_2;
    top_im_d[0]   <= top_im_2;
    shift_d[0]    <= shift_2;
    weight_m_d[0] <= weight_mant_2;
    scale_e_d[0]  <= weight_exp_2 - exponent_t'(16) - half_2;
    energy_m_d[0] <= energy_mant_2;
    diag_e_d[0]   <= exponent_t'(17) + half_2 - energy_exp_2;
    for (int i = 1; i < ROOT_LAT; i++) begin
      zero_d[i]     <= zero_d[i-1];
      top_re_d[i]   <= top_re_d[i-1];
      top_im_d[i]   <= top_im_d[i-1];
      shift_d[i]    <= shift_d[i-1];
      weight_m_d[i] <= weight_m_d[i-1];
      scale_e_d[i]  <= scale_e_d[i-1];
      energy_m_d[i] <= energy_m_d[i-1];
      diag_e_d[i]   <= diag_e_d[i-1];
    end
  end

  // --------------------------------------------------------------------------
  // Root times energy and times weight
  // --------------------------------------------------------------------------

  logic [15:0] root_mant;

  // The root is at least 2^15 for every input mantissa (checked over all of
  // them on the model), so it needs no normalization.
  assign root_mant = root_raw;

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

  exponent_t          diag_shift_d [MULT_LAT];
  exponent_t          scale_exp_d [MULT_LAT];
  logic               zero_m      [MULT_LAT];
  logic signed [15:0] top_re_m    [MULT_LAT];
  logic signed [15:0] top_im_m    [MULT_LAT];
  logic [5:0]         shift_m     [MULT_LAT];

  always_ff @(posedge clk) begin
    diag_shift_d[0] <= diag_e_d[ROOT_LAT-1];
    scale_exp_d[0]  <= scale_e_d[ROOT_LAT-1];
    zero_m[0]      <= zero_d[ROOT_LAT-1];
    top_re_m[0]    <= top_re_d[ROOT_LAT-1];
    top_im_m[0]    <= top_im_d[ROOT_LAT-1];
    shift_m[0]     <= shift_d[ROOT_LAT-1];
    for (int i = 1; i < MULT_LAT; i++) begin
      diag_shift_d[i] <= diag_shift_d[i-1];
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

  // The diagonal is round(P / 2^(s + 1)) for the product P and the shift s
  // known ahead of it, whichever bit leads P. P is at least 2^30, so a shift
  // of 14 or less always saturates.
  logic [15:0] scale_mant;
  exponent_t   scale_exp;
  logic [17:0] diag_rounded;

  assign scale_mant = scale_product[31] ? scale_product[31:16] : scale_product[30:15];
  assign scale_exp  = scale_product[31] ? scale_exp_d[MULT_LAT-1] + exponent_t'(16)
                                        : scale_exp_d[MULT_LAT-1] + exponent_t'(15);

  always_comb begin
    exponent_t diag_shift;
    diag_shift = diag_shift_d[MULT_LAT-1];
    if (diag_shift <= exponent_t'(14)) begin
      diag_rounded = 18'h3ffff;
    end else if (diag_shift > exponent_t'(33)) begin
      diag_rounded = '0;
    end else begin
      diag_rounded = 18'(((diag_product[31:0] >> diag_shift[5:0]) + 32'd1) >> 1);
    end
  end

  logic [OUT_W-1:0]   diag_3;
  logic [15:0]        scale_mant_3;
  exponent_t          scale_exp_3;
  logic signed [15:0] top_re_3;
  logic signed [16:0] top_im_neg_3;
  logic [5:0]         shift_3;

  // The quadrature part is negated here, so that the product gives the
  // conjugate without a negation behind it.
  always_ff @(posedge clk) begin
    diag_3       <= (zero_m[MULT_LAT-1] || diag_rounded > 18'd32767) ?
                    (zero_m[MULT_LAT-1] ? '0 : OUT_W'(32767)) : diag_rounded[OUT_W-1:0];
    scale_mant_3 <= scale_mant;
    scale_exp_3  <= scale_exp;
    top_re_3     <= top_re_m[MULT_LAT-1];
    top_im_neg_3 <= -17'(top_im_m[MULT_LAT-1]);
    shift_3      <= shift_m[MULT_LAT-1];
  end

  // --------------------------------------------------------------------------
  // g = scale * conj(pivot)
  // --------------------------------------------------------------------------

  logic signed [33:0] raw_re;
  logic signed [33:0] raw_im;

  qrd_mult #(.A_W(17), .B_W(17)) u_g_re (
    .clk         (clk),
    .in_a        ($signed({1'b0, scale_mant_3})),
    .in_b        (17'(top_re_3)),
    .out_product (raw_re)
  );

  qrd_mult #(.A_W(17), .B_W(17)) u_g_im (
    .clk         (clk),
    .in_a        ($signed({1'b0, scale_mant_3})),
    .in_b        (top_im_neg_3),
    .out_product (raw_im)
  );

  exponent_t        raw_exp_0;
  logic [OUT_W-1:0] diag_d [MULT_LAT];

  always_ff @(posedge clk) begin
    raw_exp_0 <= scale_exp_3 + exponent_t'(6) - exponent_t'(shift_3);
    diag_d[0] <= diag_3;
    for (int i = 1; i < MULT_LAT; i++) begin
      diag_d[i] <= diag_d[i-1];
    end
  end

  // Bounds of the shift and of the rounding shifter's count, ready by the
  // time the products are. The count r is 13 - exponent - fit, clamped to
  // 0 to 63.
  localparam exponent_t SHIFT_MAX = exponent_t'(G_SHIFT_MIN + (1 << G_EXP_W) - 1);

  function automatic logic [5:0] count_clamp(input exponent_t value);
    if (value < exponent_t'(0)) begin
      return 6'd0;
    end
    if (value > exponent_t'(63)) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  exponent_t  fit_base;
  logic [5:0] count_low;
  logic [5:0] count_high;

  always_ff @(posedge clk) begin
    fit_base   <= exponent_t'(10) - raw_exp_0;
    count_low  <= count_clamp(exponent_t'(13) - raw_exp_0 - SHIFT_MAX);
    count_high <= count_clamp(exponent_t'(13) - raw_exp_0 - exponent_t'(G_SHIFT_MIN));
  end

  // --------------------------------------------------------------------------
  // Shared shift of the two parts
  // --------------------------------------------------------------------------

  // The longer part sets the shift, and the length of the two magnitudes
  // ORed is that of the longer one. A zero part sets no limit, but -1 does.
  exponent_t  fit;
  logic [5:0] count;

  always_comb begin
    logic [47:0] magnitude;
    exponent_t   length;
    exponent_t   limit;
    magnitude = {14'd0, (raw_re ^ {34{raw_re[33]}}) | (raw_im ^ {34{raw_im[33]}})};
    length    = exponent_t'(48) - exponent_t'(leading_zeros(magnitude));
    fit       = fit_base - length;
    limit     = exponent_t'(3) + length;
    count     = limit[5:0];
    if (fit >= SHIFT_MAX || (raw_re == 0 && raw_im == 0)) begin
      fit   = SHIFT_MAX;
      count = count_low;
    end else if (fit <= exponent_t'(G_SHIFT_MIN)) begin
      fit   = exponent_t'(G_SHIFT_MIN);
      count = count_high;
    end
  end

  logic signed [33:0] raw_re_4;
  logic signed [33:0] raw_im_4;
  logic [5:0]         count_4;
  exponent_t          fit_4;
  logic [OUT_W-1:0]   diag_4;

  always_ff @(posedge clk) begin
    raw_re_4 <= raw_re;
    raw_im_4 <= raw_im;
    count_4  <= count;
    fit_4    <= fit;
    diag_4   <= diag_d[MULT_LAT-1];
  end

  // --------------------------------------------------------------------------
  // Round at the shift and at one less, keep the one in range
  // --------------------------------------------------------------------------

  // One shifter gives twice the part at the shift, (x << 14) >>> r, and
  // both roundings follow from it. A left shift of 13 or more saturates
  // every nonzero part, so the count stops at 0.
  function automatic logic signed [G_MANT_W-1:0] saturate_g(input logic signed [47:0] value);
    if (value > 48'sd1023) begin
      return G_MANT_W'(1023);
    end
    if (value < -48'sd1024) begin
      return G_MANT_W'(-1024);
    end
    return value[G_MANT_W-1:0];
  endfunction

  logic signed [47:0] twice_re;
  logic signed [47:0] twice_im;
  logic signed [47:0] fine_re;
  logic signed [47:0] fine_im;
  logic signed [47:0] coarse_re;
  logic signed [47:0] coarse_im;

  assign twice_re  = $signed({raw_re_4, 14'd0}) >>> count_4;
  assign twice_im  = $signed({raw_im_4, 14'd0}) >>> count_4;
  assign fine_re   = (twice_re + 48'sd1) >>> 1;
  assign fine_im   = (twice_im + 48'sd1) >>> 1;
  assign coarse_re = ((twice_re >>> 1) + 48'sd1) >>> 1;
  assign coarse_im = ((twice_im >>> 1) + 48'sd1) >>> 1;

  // The part in range is chosen after the saturation of both roundings
  logic use_coarse;

  assign use_coarse = (fit_4 > exponent_t'(G_SHIFT_MIN)) && (fine_re > 48'sd1023 || fine_im > 48'sd1023);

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
