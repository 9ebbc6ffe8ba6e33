// ============================================================================
// qrd_arith_pkg.sv
// Number formats of the rotation datapath
// ============================================================================

package qrd_arith_pkg;

  // --------------------------------------------------------------------------
  // Data formats
  // --------------------------------------------------------------------------

  // Lane data: complex parts, LSB is 2^-15 of input full scale
  localparam int LANE_W        = 22;

  // Lane coefficients: complex parts, LSB is 2^-COEF_FRAC
  localparam int COEF_W        = 18;
  localparam int COEF_FRAC     = 14;

  // Output values: 16 bits at a scale of 2^-2
  localparam int OUT_W         = 16;

  // Row weight: unsigned mantissa in [2^15, 2^16), signed exponent
  localparam int WEIGHT_MANT_W = 16;
  localparam int WEIGHT_EXP_W  = 4;
  localparam int WEIGHT_W      = WEIGHT_MANT_W + WEIGHT_EXP_W;

  // Unit weight: m = 2^15, f = 0
  localparam logic [WEIGHT_W-1:0] WEIGHT_ONE = {WEIGHT_EXP_W'(0), WEIGHT_MANT_W'(1 << 15)};

  // Weighted energy: unsigned mantissa in [2^15, 2^16) or 0, signed exponent
  localparam int ENERGY_MANT_W = 16;
  localparam int ENERGY_EXP_W  = 8;
  localparam int ENERGY_W      = ENERGY_MANT_W + ENERGY_EXP_W;

  // --------------------------------------------------------------------------
  // Record fields
  // --------------------------------------------------------------------------

  localparam int MU_W          = 14;
  localparam int MU_EXP_W      = 5;
  localparam int MU_SHIFT_MIN  = 9;
  localparam int KAPPA_MANT_W  = 9;
  localparam int KAPPA_EXP_W   = 5;
  localparam int G_MANT_W      = 11;
  localparam int G_EXP_W       = 4;
  localparam int G_SHIFT_MIN   = 7;
  localparam int ORDER_W       = 5;

  localparam int ROTATIONS     = 6;
  localparam int COLUMNS       = 4;
  localparam int RECORD_W      = 384;

  // --------------------------------------------------------------------------
  // Unit latencies in cycles
  // --------------------------------------------------------------------------

  localparam int NORM_SORT_LAT     = 6;
  localparam int BOUNDARY_LAT      = 24;
  localparam int BOUNDARY_LAST_LAT = 5;
  localparam int COEF1_LAT         = 1;
  localparam int COEF2_LAT         = 3;
  localparam int ROW_SCALE_LAT     = 12;
  localparam int SCALE_OUT_LAT     = 4;

  // --------------------------------------------------------------------------
  // Shared helpers
  // --------------------------------------------------------------------------

  // Leading zeros of a 48-bit word, 48 when the word is zero
  function automatic logic [5:0] leading_zeros(logic [47:0] value);
    logic [5:0] count;
    count = 6'd48;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        count = 6'(47 - i);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Record layout
  // --------------------------------------------------------------------------

  // Rotation r occupies ROT_FIELD_W bits from REC_ROT_LSB + ROT_FIELD_W*r
  localparam int ROT_SWAP_OFF  = 0;
  localparam int ROT_MU_RE_OFF = 1;
  localparam int ROT_MU_IM_OFF = ROT_MU_RE_OFF + MU_W;
  localparam int ROT_KM_OFF    = ROT_MU_IM_OFF + MU_W;
  localparam int ROT_KE_OFF    = ROT_KM_OFF + KAPPA_MANT_W;
  localparam int ROT_FIELD_W   = ROT_KE_OFF + KAPPA_EXP_W;

  // Row k occupies G_FIELD_W bits from REC_G_LSB + G_FIELD_W*k
  localparam int G_RE_OFF      = 0;
  localparam int G_IM_OFF      = G_MANT_W;
  localparam int G_EXP_OFF     = 2 * G_MANT_W;
  localparam int G_FIELD_W     = 2 * G_MANT_W + G_EXP_W;

  localparam int REC_ROT_LSB   = 0;
  localparam int REC_MU_EXP_LSB = REC_ROT_LSB + ROTATIONS * ROT_FIELD_W;
  localparam int REC_G_LSB     = REC_MU_EXP_LSB + 3 * MU_EXP_W;
  localparam int REC_ORDER_LSB = REC_G_LSB + COLUMNS * G_FIELD_W;
  localparam int REC_SPARE_LSB = REC_ORDER_LSB + ORDER_W;

  typedef logic [RECORD_W-1:0] record_t;

  // --------------------------------------------------------------------------
  // Record access
  // --------------------------------------------------------------------------

  function automatic record_t rec_set_swap(record_t rec, int rot, logic value);
    record_t result = rec;
    result[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_SWAP_OFF] = value;
    return result;
  endfunction

  function automatic logic rec_get_swap(record_t rec, int rot);
    return rec[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_SWAP_OFF];
  endfunction

  function automatic record_t rec_set_mu(record_t rec, int rot,
                                         logic signed [MU_W-1:0] value_re,
                                         logic signed [MU_W-1:0] value_im);
    record_t result = rec;
    result[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_MU_RE_OFF +: MU_W] = value_re;
    result[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_MU_IM_OFF +: MU_W] = value_im;
    return result;
  endfunction

  function automatic logic signed [MU_W-1:0] rec_get_mu_re(record_t rec, int rot);
    return rec[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_MU_RE_OFF +: MU_W];
  endfunction

  function automatic logic signed [MU_W-1:0] rec_get_mu_im(record_t rec, int rot);
    return rec[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_MU_IM_OFF +: MU_W];
  endfunction

  function automatic record_t rec_set_kappa(record_t rec, int rot,
                                            logic [KAPPA_MANT_W-1:0] mant,
                                            logic [KAPPA_EXP_W-1:0] exponent);
    record_t result = rec;
    result[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_KM_OFF +: KAPPA_MANT_W] = mant;
    result[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_KE_OFF +: KAPPA_EXP_W] = exponent;
    return result;
  endfunction

  function automatic logic [KAPPA_MANT_W-1:0] rec_get_kappa_mant(record_t rec, int rot);
    return rec[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_KM_OFF +: KAPPA_MANT_W];
  endfunction

  function automatic logic [KAPPA_EXP_W-1:0] rec_get_kappa_exp(record_t rec, int rot);
    return rec[REC_ROT_LSB + ROT_FIELD_W * rot + ROT_KE_OFF +: KAPPA_EXP_W];
  endfunction

  // Column c of 0..2 holds the exponent of rotations with pivot row c
  function automatic record_t rec_set_mu_exp(record_t rec, int column,
                                             logic [MU_EXP_W-1:0] value);
    record_t result = rec;
    result[REC_MU_EXP_LSB + MU_EXP_W * column +: MU_EXP_W] = value;
    return result;
  endfunction

  function automatic logic [MU_EXP_W-1:0] rec_get_mu_exp(record_t rec, int column);
    return rec[REC_MU_EXP_LSB + MU_EXP_W * column +: MU_EXP_W];
  endfunction

  function automatic record_t rec_set_g(record_t rec, int row,
                                        logic signed [G_MANT_W-1:0] value_re,
                                        logic signed [G_MANT_W-1:0] value_im,
                                        logic [G_EXP_W-1:0] exponent);
    record_t result = rec;
    result[REC_G_LSB + G_FIELD_W * row + G_RE_OFF +: G_MANT_W] = value_re;
    result[REC_G_LSB + G_FIELD_W * row + G_IM_OFF +: G_MANT_W] = value_im;
    result[REC_G_LSB + G_FIELD_W * row + G_EXP_OFF +: G_EXP_W] = exponent;
    return result;
  endfunction

  function automatic logic signed [G_MANT_W-1:0] rec_get_g_re(record_t rec, int row);
    return rec[REC_G_LSB + G_FIELD_W * row + G_RE_OFF +: G_MANT_W];
  endfunction

  function automatic logic signed [G_MANT_W-1:0] rec_get_g_im(record_t rec, int row);
    return rec[REC_G_LSB + G_FIELD_W * row + G_IM_OFF +: G_MANT_W];
  endfunction

  function automatic logic [G_EXP_W-1:0] rec_get_g_exp(record_t rec, int row);
    return rec[REC_G_LSB + G_FIELD_W * row + G_EXP_OFF +: G_EXP_W];
  endfunction

  function automatic record_t rec_set_order(record_t rec, logic [ORDER_W-1:0] value);
    record_t result = rec;
    result[REC_ORDER_LSB +: ORDER_W] = value;
    return result;
  endfunction

  function automatic logic [ORDER_W-1:0] rec_get_order(record_t rec);
    return rec[REC_ORDER_LSB +: ORDER_W];
  endfunction

endpackage
