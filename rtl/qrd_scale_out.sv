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

  localparam int SUM_W  = G_MANT_W + LANE_W + 1;

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // The operands come from the lanes through a select, so they are
  // registered before the products.
  logic signed [G_MANT_W-1:0] g_re;
  logic signed [G_MANT_W-1:0] g_im;
  logic        [4:0]          amount_0;
  logic signed [LANE_W-1:0]   value_re;
  logic signed [LANE_W-1:0]   value_im;
  logic                       valid_0;

  always_ff @(posedge clk) begin
    g_re      <= in_g_re;
    g_im      <= in_g_im;
    amount_0  <= 5'(in_g_exp) + 5'(G_SHIFT_MIN + 2);
    value_re  <= in_re;
    value_im  <= in_im;
  end

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // Each lane value is split in two halves, so the first stage holds
  // 11 x 11 arrays and the second stage one carry-save sum per part.
  localparam int LOW_W = LANE_W / 2;

  logic signed [G_MANT_W+LOW_W:0]        low_rr;
  logic signed [G_MANT_W+LOW_W:0]        low_ii;
  logic signed [G_MANT_W+LOW_W:0]        low_ri;
  logic signed [G_MANT_W+LOW_W:0]        low_ir;
  logic signed [G_MANT_W+LANE_W-LOW_W-1:0] high_rr;
  logic signed [G_MANT_W+LANE_W-LOW_W-1:0] high_ii;
  logic signed [G_MANT_W+LANE_W-LOW_W-1:0] high_ri;
  logic signed [G_MANT_W+LANE_W-LOW_W-1:0] high_ir;
  logic        [4:0]        amount_1;
  logic                     valid_1;

  always_ff @(posedge clk) begin
    low_rr   <= g_re * $signed({1'b0, value_re[LOW_W-1:0]});
    low_ii   <= g_im * $signed({1'b0, value_im[LOW_W-1:0]});
    low_ri   <= g_re * $signed({1'b0, value_im[LOW_W-1:0]});
    low_ir   <= g_im * $signed({1'b0, value_re[LOW_W-1:0]});
    high_rr  <= g_re * $signed(value_re[LANE_W-1:LOW_W]);
    high_ii  <= g_im * $signed(value_im[LANE_W-1:LOW_W]);
    high_ri  <= g_re * $signed(value_im[LANE_W-1:LOW_W]);
    high_ir  <= g_im * $signed(value_re[LANE_W-1:LOW_W]);
    amount_1 <= amount_0;
  end

  // --------------------------------------------------------------------------
  // Complex sums
  // --------------------------------------------------------------------------

  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic        [4:0]       amount_2;
  logic                    valid_2;

  always_ff @(posedge clk) begin
    sum_re   <= SUM_W'(low_rr) + (SUM_W'(high_rr) <<< LOW_W)
              - SUM_W'(low_ii) - (SUM_W'(high_ii) <<< LOW_W);
    sum_im   <= SUM_W'(low_ri) + (SUM_W'(high_ri) <<< LOW_W)
              + SUM_W'(low_ir) + (SUM_W'(high_ir) <<< LOW_W);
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
      valid_0   <= 1'b0;
      valid_1   <= 1'b0;
      valid_2   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_0   <= in_valid;
      valid_1   <= valid_0;
      valid_2   <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
