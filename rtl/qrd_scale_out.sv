// ============================================================================
// qrd_scale_out.sv
// Row scale times lane value at output scale
// ============================================================================

module qrd_scale_out
  import qrd_arith_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic signed [G_MANT_W-1:0]  in_g_re,
  input  logic signed [G_MANT_W-1:0]  in_g_im,
  input  logic        [G_EXP_W-1:0]   in_g_exp,
  input  logic signed [LANE_W-1:0]    in_re,
  input  logic signed [LANE_W-1:0]    in_im,
  output logic                        out_valid,
  output logic signed [OUT_W-1:0]     out_re,
  output logic signed [OUT_W-1:0]     out_im
);

  localparam int PROD_W = G_MANT_W + LANE_W;
  localparam int SUM_W  = PROD_W + 1;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  logic signed [PROD_W-1:0] product_rr;
  logic signed [PROD_W-1:0] product_ii;
  logic signed [PROD_W-1:0] product_ri;
  logic signed [PROD_W-1:0] product_ir;
  logic        [4:0]        amount_1;
  logic                     valid_1;

  always_ff @(posedge clk) begin
    product_rr <= in_g_re * in_re;
    product_ii <= in_g_im * in_im;
    product_ri <= in_g_re * in_im;
    product_ir <= in_g_im * in_re;
    amount_1   <= 5'(in_g_exp) + 5'(G_SHIFT_MIN + 2);
  end

  // --------------------------------------------------------------------------
  // Complex sums
  // --------------------------------------------------------------------------

  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic        [4:0]       amount_2;
  logic                    valid_2;

  always_ff @(posedge clk) begin
    sum_re   <= SUM_W'(product_rr) - SUM_W'(product_ii);
    sum_im   <= SUM_W'(product_ri) + SUM_W'(product_ir);
    amount_2 <= amount_1;
  end

  // --------------------------------------------------------------------------
  // Round half up and saturate
  // --------------------------------------------------------------------------

  function automatic logic signed [OUT_W-1:0] round_saturate(input logic signed [SUM_W-1:0] value,
                                                             input logic [4:0] amount);
    logic signed [SUM_W-1:0] partial;
    logic signed [SUM_W-1:0] rounded;
    partial = value >>> (amount - 5'd1);
    rounded = (partial + SUM_W'(1)) >>> 1;
    if (rounded > SUM_W'((1 << (OUT_W - 1)) - 1)) begin
      return OUT_W'((1 << (OUT_W - 1)) - 1);
    end
    if (rounded < -SUM_W'(1 << (OUT_W - 1))) begin
      return OUT_W'(-(1 << (OUT_W - 1)));
    end
    return rounded[OUT_W-1:0];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= round_saturate(sum_re, amount_2);
    out_im <= round_saturate(sum_im, amount_2);
  end

  // --------------------------------------------------------------------------
  // Valid
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
