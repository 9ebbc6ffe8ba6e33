// ============================================================================
// qrd_lane.sv
// Complex multiply-add lane, three stages
// ============================================================================

module qrd_lane
  import qrd_arith_pkg::*;
(
  input  logic                     clk,
  input  logic signed [LANE_W-1:0] x_re,
  input  logic signed [LANE_W-1:0] x_im,
  input  logic signed [COEF_W-1:0] m_re,
  input  logic signed [COEF_W-1:0] m_im,
  input  logic signed [LANE_W-1:0] w_re,
  input  logic signed [LANE_W-1:0] w_im,
  output logic signed [LANE_W-1:0] out_re,
  output logic signed [LANE_W-1:0] out_im
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int PARTS     = 3;
  localparam int PART_W    = (LANE_W + PARTS - 1) / PARTS;
  localparam int TOP_W     = LANE_W - (PARTS - 1) * PART_W;
  localparam int PP_W      = COEF_W + PART_W + 1;
  localparam int SUM_W     = COEF_W + LANE_W + 1;
  localparam int SCALED_W  = SUM_W - COEF_FRAC;
  localparam int TOTAL_W   = SCALED_W + 1;

  localparam logic signed [SUM_W-1:0] ROUND_HALF = SUM_W'(1) <<< (COEF_FRAC - 1);
  localparam logic signed [TOTAL_W-1:0] LANE_MAX = TOTAL_W'((1 <<< (LANE_W - 1)) - 1);
  localparam logic signed [TOTAL_W-1:0] LANE_MIN = -TOTAL_W'(1 <<< (LANE_W - 1));

  // ==========================================================================
  // Stage 1: partial products of the w parts
  // ==========================================================================

  // Lower parts are unsigned, the top part carries the sign
  logic signed [PART_W:0] w_re_part [PARTS];
  logic signed [PART_W:0] w_im_part [PARTS];

  for (genvar k = 0; k < PARTS - 1; k++) begin : g_low_part
    assign w_re_part[k] = {1'b0, w_re[k*PART_W +: PART_W]};
    assign w_im_part[k] = {1'b0, w_im[k*PART_W +: PART_W]};
  end

  assign w_re_part[PARTS-1] = (PART_W + 1)'(signed'(w_re[LANE_W-1 -: TOP_W]));
  assign w_im_part[PARTS-1] = (PART_W + 1)'(signed'(w_im[LANE_W-1 -: TOP_W]));

  logic signed [PP_W-1:0]   re_re [PARTS];
  logic signed [PP_W-1:0]   im_im [PARTS];
  logic signed [PP_W-1:0]   re_im [PARTS];
  logic signed [PP_W-1:0]   im_re [PARTS];
  logic signed [LANE_W-1:0] x_re_1;
  logic signed [LANE_W-1:0] x_im_1;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARTS; k++) begin
      re_re[k] <= m_re * w_re_part[k];
      im_im[k] <= m_im * w_im_part[k];
      re_im[k] <= m_re * w_im_part[k];
      im_re[k] <= m_im * w_re_part[k];
    end
    x_re_1 <= x_re;
    x_im_1 <= x_im;
  end

  // ==========================================================================
  // Stage 2: product sums, rounded and scaled
  // ==========================================================================

  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  always_comb begin
    sum_re = ROUND_HALF;
    sum_im = ROUND_HALF;
    for (int k = 0; k < PARTS; k++) begin
      sum_re = sum_re + (SUM_W'(re_re[k]) <<< (k * PART_W)) - (SUM_W'(im_im[k]) <<< (k * PART_W));
      sum_im = sum_im + (SUM_W'(re_im[k]) <<< (k * PART_W)) + (SUM_W'(im_re[k]) <<< (k * PART_W));
    end
  end

  logic signed [SCALED_W-1:0] scaled_re;
  logic signed [SCALED_W-1:0] scaled_im;
  logic signed [LANE_W-1:0]   x_re_2;
  logic signed [LANE_W-1:0]   x_im_2;

  always_ff @(posedge clk) begin
    scaled_re <= sum_re[SUM_W-1:COEF_FRAC];
    scaled_im <= sum_im[SUM_W-1:COEF_FRAC];
    x_re_2    <= x_re_1;
    x_im_2    <= x_im_1;
  end

  // ==========================================================================
  // Stage 3: accumulate and saturate
  // ==========================================================================

  logic signed [TOTAL_W-1:0] total_re;
  logic signed [TOTAL_W-1:0] total_im;

  assign total_re = TOTAL_W'(x_re_2) + TOTAL_W'(scaled_re);
  assign total_im = TOTAL_W'(x_im_2) + TOTAL_W'(scaled_im);

  always_ff @(posedge clk) begin
    if (total_re > LANE_MAX) begin
      out_re <= LANE_MAX[LANE_W-1:0];
    end else if (total_re < LANE_MIN) begin
      out_re <= LANE_MIN[LANE_W-1:0];
    end else begin
      out_re <= total_re[LANE_W-1:0];
    end
    if (total_im > LANE_MAX) begin
      out_im <= LANE_MAX[LANE_W-1:0];
    end else if (total_im < LANE_MIN) begin
      out_im <= LANE_MIN[LANE_W-1:0];
    end else begin
      out_im <= total_im[LANE_W-1:0];
    end
  end

endmodule
