// ============================================================================
// qrd_coef.sv
// Lane coefficients from one rotation's record fields
// ============================================================================

module qrd_coef
  import qrd_arith_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic signed [MU_W-1:0]         in_mu_re,
  input  logic signed [MU_W-1:0]         in_mu_im,
  input  logic        [MU_EXP_W-1:0]     in_mu_exp,
  input  logic        [KAPPA_MANT_W-1:0] in_kappa_mant,
  input  logic        [KAPPA_EXP_W-1:0]  in_kappa_exp,
  output logic signed [COEF_W-1:0]       out_coef1_re,
  output logic signed [COEF_W-1:0]       out_coef1_im,
  output logic signed [COEF_W-1:0]       out_coef2_re,
  output logic signed [COEF_W-1:0]       out_coef2_im
);

  localparam int COEF_MAX = (1 << (COEF_W - 1)) - 1;
  localparam int COEF_MIN = -(1 << (COEF_W - 1));

  // Record fields carry no valid of their own, so only the outputs reset
  function automatic logic signed [COEF_W-1:0] saturate_coef(input logic signed [39:0] value);
    if (value > 40'(COEF_MAX)) begin
      return COEF_W'(COEF_MAX);
    end
    if (value < 40'(COEF_MIN)) begin
      return COEF_W'(COEF_MIN);
    end
    return value[COEF_W-1:0];
  endfunction

  // Shift right with round half up
  function automatic logic signed [39:0] round_right(input logic signed [39:0] value,
                                                     input logic [5:0] amount);
    logic signed [39:0] partial;
    if (amount == 6'd0) begin
      return value;
    end
    partial = value >>> (amount - 6'd1);
    return (partial + 40'sd1) >>> 1;
  endfunction

  // --------------------------------------------------------------------------
  // coef1 = -mu
  // --------------------------------------------------------------------------

  // mu = M * 2^-(exp + 9), and COEF_FRAC = 14 puts the binary point 5 bits
  // up. The negation is moved behind the shift to keep the path from the
  // factor store short: round(-u / 2^a) = (~u >>> a) + 1 - h, where h is
  // set when the fraction of u / 2^a is above one half.
  function automatic logic signed [COEF_W-1:0] negate_round(input logic signed [MU_W-1:0] mantissa,
                                                            input logic [MU_EXP_W-1:0] amount);
    logic signed [31:0]     scaled;
    logic [31:0]            below;
    logic                   above_half;
    logic signed [MU_W+5:0] result;
    scaled     = 32'(mantissa) <<< 5;
    below      = scaled & ((32'd1 << amount) - 32'd1);
    above_half = (amount != 0) && (below > (32'd1 << (amount - 5'd1)));
    result     = (MU_W+6)'(~scaled >>> amount) + (MU_W+6)'(!above_half);
    if (result > (MU_W+6)'(COEF_MAX)) begin
      return COEF_W'(COEF_MAX);
    end
    if (result < (MU_W+6)'(COEF_MIN)) begin
      return COEF_W'(COEF_MIN);
    end
    return result[COEF_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_coef1_re <= '0;
      out_coef1_im <= '0;
    end else begin
      out_coef1_re <= negate_round(in_mu_re, in_mu_exp);
      out_coef1_im <= negate_round(in_mu_im, in_mu_exp);
    end
  end

  // --------------------------------------------------------------------------
  // coef2 = kappa conj(mu)
  // --------------------------------------------------------------------------

  // Fields are registered first, so that the product starts from a
  // register and not from the factor store's read data.
  logic signed [MU_W-1:0]         mu_re;
  logic signed [MU_W-1:0]         mu_im;
  logic        [KAPPA_MANT_W-1:0] kappa_mant;
  logic        [MU_EXP_W-1:0]     mu_exp;
  logic        [KAPPA_EXP_W-1:0]  kappa_exp;

  always_ff @(posedge clk) begin
    mu_re      <= in_mu_re;
    mu_im      <= in_mu_im;
    kappa_mant <= in_kappa_mant;
    mu_exp     <= in_mu_exp;
    kappa_exp  <= in_kappa_exp;
  end

  logic signed [MU_W+KAPPA_MANT_W+1:0] product_re;
  logic signed [MU_W+KAPPA_MANT_W+1:0] product_im;
  logic        [5:0]                   shift_amount;

  always_ff @(posedge clk) begin
    logic [5:0] total;
    product_re   <= $signed({1'b0, kappa_mant}) * mu_re;
    // -K * mu_im as K * ~mu_im + K keeps the negation inside the adder tree
    product_im   <= $signed({1'b0, kappa_mant}) * $signed(~mu_im)
                  + $signed({1'b0, kappa_mant});
    total        = {1'b0, mu_exp} + {1'b0, kappa_exp};
    shift_amount <= (total > 6'd34) ? 6'd34 : total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_coef2_re <= '0;
      out_coef2_im <= '0;
    end else begin
      out_coef2_re <= saturate_coef(round_right(40'(product_re) <<< 3, shift_amount));
      out_coef2_im <= saturate_coef(round_right(40'(product_im) <<< 3, shift_amount));
    end
  end

endmodule
