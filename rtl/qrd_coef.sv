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

  logic signed [39:0] neg_re_scaled;
  logic signed [39:0] neg_im_scaled;

  // mu = M * 2^-(exp + 9), and COEF_FRAC = 14 puts the binary point 5 bits up
  assign neg_re_scaled = -(40'(in_mu_re) <<< 5);
  assign neg_im_scaled = -(40'(in_mu_im) <<< 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_coef1_re <= '0;
      out_coef1_im <= '0;
    end else begin
      out_coef1_re <= saturate_coef(round_right(neg_re_scaled, {1'b0, in_mu_exp}));
      out_coef1_im <= saturate_coef(round_right(neg_im_scaled, {1'b0, in_mu_exp}));
    end
  end

  // --------------------------------------------------------------------------
  // coef2 = kappa conj(mu)
  // --------------------------------------------------------------------------

  logic signed [MU_W+KAPPA_MANT_W+1:0] product_re;
  logic signed [MU_W+KAPPA_MANT_W+1:0] product_im;
  logic        [5:0]                   shift_amount;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_re   <= '0;
      product_im   <= '0;
      shift_amount <= '0;
    end else begin
      product_re   <= $signed({1'b0, in_kappa_mant}) * in_mu_re;
      // -K * mu_im as K * ~mu_im + K keeps the negation inside the adder tree
      product_im   <= $signed({1'b0, in_kappa_mant}) * $signed(~in_mu_im)
                    + $signed({1'b0, in_kappa_mant});
      shift_amount <= {1'b0, in_mu_exp} + {1'b0, in_kappa_exp};
    end
  end

  logic [5:0] shift_clamped;

  assign shift_clamped = (shift_amount > 6'd34) ? 6'd34 : shift_amount;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_coef2_re <= '0;
      out_coef2_im <= '0;
    end else begin
      out_coef2_re <= saturate_coef(round_right(40'(product_re) <<< 3, shift_clamped));
      out_coef2_im <= saturate_coef(round_right(40'(product_im) <<< 3, shift_clamped));
    end
  end

endmodule
