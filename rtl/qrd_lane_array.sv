// ============================================================================
// qrd_lane_array.sv
// Six lanes with operand selection and coefficients
// ============================================================================

module qrd_lane_array
  import qrd_arith_pkg::*;
#(
  localparam int LANES  = 6,
  localparam int ROT_W  = ROT_FIELD_W + MU_EXP_W
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     pass_data,

  // Channel operands, one cycle ahead of the operation
  input  logic signed [LANE_W-1:0] channel_a_re [LANES],
  input  logic signed [LANE_W-1:0] channel_a_im [LANES],
  input  logic signed [LANE_W-1:0] channel_b_re [LANES],
  input  logic signed [LANE_W-1:0] channel_b_im [LANES],
  input  logic [LANES-1:0]         channel_a_own,
  input  logic [LANES-1:0]         channel_swap,
  input  logic [LANES-1:0]         channel_op2,

  // Data operands, one cycle ahead of the operation
  input  logic signed [LANE_W-1:0] data_a_re [LANES],
  input  logic signed [LANE_W-1:0] data_a_im [LANES],
  input  logic signed [LANE_W-1:0] data_b_re [LANES],
  input  logic signed [LANE_W-1:0] data_b_im [LANES],
  input  logic [LANES-1:0]         data_a_lane,
  input  logic [LANES-1:0]         data_b_lane,
  input  logic [LANES-1:0]         data_swap,
  input  logic [LANES-1:0]         data_op2,

  // Rotation words, COEF1_LAT cycles ahead of op1 and zero in other cycles
  input  logic [ROT_W-1:0]         channel_rot [LANES],
  input  logic [ROT_W-1:0]         data_rot [LANES],

  output logic signed [LANE_W-1:0] out_re [LANES],
  output logic signed [LANE_W-1:0] out_im [LANES]
);

  // ==========================================================================
  // Lane interconnect of the data pass
  // ==========================================================================

  // Lane r takes its pivot row (A) or its target row (B) straight from the
  // output of lane OTHER_A[r] or OTHER_B[r], where -1 stands for no lane
  localparam int OTHER_A [LANES] = '{-1, 0, 1, -1, 3, -1};
  localparam int OTHER_B [LANES] = '{-1, -1, -1, 1, 2, 4};

  // Coefficient register of op2, loaded when the coefficient leaves its unit
  localparam int COEF2_HOLD = COEF1_LAT + 3 - COEF2_LAT;

  for (genvar r = 0; r < LANES; r++) begin : g_lane

    // ------------------------------------------------------------------------
    // Operand preparation
    // ------------------------------------------------------------------------

    logic signed [LANE_W-1:0] a_re;
    logic signed [LANE_W-1:0] a_im;
    logic signed [LANE_W-1:0] b_re;
    logic signed [LANE_W-1:0] b_im;
    logic                     a_own;
    logic                     a_other;
    logic                     b_other;
    logic                     swap;
    logic                     op2;

    assign a_re    = pass_data ? data_a_re[r] : channel_a_re[r];
    assign a_im    = pass_data ? data_a_im[r] : channel_a_im[r];
    assign b_re    = pass_data ? data_b_re[r] : channel_b_re[r];
    assign b_im    = pass_data ? data_b_im[r] : channel_b_im[r];
    assign a_own   = ~pass_data & channel_a_own[r];
    assign a_other = pass_data & data_a_lane[r];
    assign b_other = pass_data & data_b_lane[r];
    assign swap    = pass_data ? data_swap[r] : channel_swap[r];
    assign op2     = pass_data ? data_op2[r] : channel_op2[r];

    // Op1 takes x from the target row and w from the pivot row, exchanged
    // when the rotation swaps. Op2 takes x from the pivot row saved at op1
    // and w from the lane's own op1 result. Every source that is not chosen
    // is zero at the lane, so the operands are a plain OR of registers and
    // gated lane outputs, which keeps the multiplier stage short.
    logic x_from_a;
    logic x_from_b;
    logic w_from_a;
    logic w_from_b;

    assign x_from_a = ~op2 & swap;
    assign x_from_b = ~op2 & ~swap;
    assign w_from_a = ~op2 & ~swap;
    assign w_from_b = ~op2 & swap;

    logic signed [LANE_W-1:0] x_reg_re;
    logic signed [LANE_W-1:0] x_reg_im;
    logic signed [LANE_W-1:0] w_reg_re;
    logic signed [LANE_W-1:0] w_reg_im;

    // Select registers, one copy for each part
    logic [1:0] x_own;
    logic [1:0] x_other_a;
    logic [1:0] x_other_b;
    logic [1:0] w_own;
    logic [1:0] w_other_a;
    logic [1:0] w_other_b;

    always_ff @(posedge clk) begin
      if (x_from_a && !(a_own || a_other)) begin
        x_reg_re <= a_re;
        x_reg_im <= a_im;
      end else if (x_from_b && !b_other) begin
        x_reg_re <= b_re;
        x_reg_im <= b_im;
      end else begin
        x_reg_re <= '0;
        x_reg_im <= '0;
      end
      if (w_from_a && !(a_own || a_other)) begin
        w_reg_re <= a_re;
        w_reg_im <= a_im;
      end else if (w_from_b && !b_other) begin
        w_reg_re <= b_re;
        w_reg_im <= b_im;
      end else begin
        w_reg_re <= '0;
        w_reg_im <= '0;
      end
      x_own     <= {2{x_from_a & a_own}};
      x_other_a <= {2{x_from_a & a_other}};
      x_other_b <= {2{x_from_b & b_other}};
      w_own     <= {2{op2 | (w_from_a & a_own)}};
      w_other_a <= {2{w_from_a & a_other}};
      w_other_b <= {2{w_from_b & b_other}};
    end

    // ------------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------------

    logic signed [LANE_W-1:0] other_a_re;
    logic signed [LANE_W-1:0] other_a_im;
    logic signed [LANE_W-1:0] other_b_re;
    logic signed [LANE_W-1:0] other_b_im;

    if (OTHER_A[r] >= 0) begin : g_other_a
      assign other_a_re = out_re[OTHER_A[r]];
      assign other_a_im = out_im[OTHER_A[r]];
    end else begin : g_no_other_a
      assign other_a_re = '0;
      assign other_a_im = '0;
    end

    if (OTHER_B[r] >= 0) begin : g_other_b
      assign other_b_re = out_re[OTHER_B[r]];
      assign other_b_im = out_im[OTHER_B[r]];
    end else begin : g_no_other_b
      assign other_b_re = '0;
      assign other_b_im = '0;
    end

    logic signed [LANE_W-1:0] save_re;
    logic signed [LANE_W-1:0] save_im;
    logic signed [LANE_W-1:0] x_re;
    logic signed [LANE_W-1:0] x_im;
    logic signed [LANE_W-1:0] w_re;
    logic signed [LANE_W-1:0] w_im;

    assign x_re = x_reg_re
                | save_re
                | ({LANE_W{x_own[0]}} & out_re[r])
                | ({LANE_W{x_other_a[0]}} & other_a_re)
                | ({LANE_W{x_other_b[0]}} & other_b_re);
    assign x_im = x_reg_im
                | save_im
                | ({LANE_W{x_own[1]}} & out_im[r])
                | ({LANE_W{x_other_a[1]}} & other_a_im)
                | ({LANE_W{x_other_b[1]}} & other_b_im);
    assign w_re = w_reg_re
                | ({LANE_W{w_own[0]}} & out_re[r])
                | ({LANE_W{w_other_a[0]}} & other_a_re)
                | ({LANE_W{w_other_b[0]}} & other_b_re);
    assign w_im = w_reg_im
                | ({LANE_W{w_own[1]}} & out_im[r])
                | ({LANE_W{w_other_a[1]}} & other_a_im)
                | ({LANE_W{w_other_b[1]}} & other_b_im);

    // Pivot row of op1, kept for op2 three cycles later and zero otherwise
    logic signed [LANE_W-1:0] held_re;
    logic signed [LANE_W-1:0] held_im;

    qrd_delay #(
      .WIDTH   (2 * LANE_W),
      .DEPTH   (2),
      .SPACING (0)
    ) u_save (
      .clk      (clk),
      .token    ('0),
      .in_data  ({w_re, w_im}),
      .out_data ({held_re, held_im})
    );

    always_ff @(posedge clk) begin
      if (op2) begin
        save_re <= held_re;
        save_im <= held_im;
      end else begin
        save_re <= '0;
        save_im <= '0;
      end
    end

    // ------------------------------------------------------------------------
    // Coefficients
    // ------------------------------------------------------------------------

    logic [ROT_W-1:0]         rot;
    logic signed [COEF_W-1:0] coef1_re;
    logic signed [COEF_W-1:0] coef1_im;
    logic signed [COEF_W-1:0] coef2_re;
    logic signed [COEF_W-1:0] coef2_im;
    logic signed [COEF_W-1:0] coef2_hold_re;
    logic signed [COEF_W-1:0] coef2_hold_im;

    // Both words are zero outside their feed cycles, and the passes never
    // overlap, so no select is needed ahead of the multiplier
    assign rot = data_rot[r] | channel_rot[r];

    qrd_coef u_coef (
      .clk            (clk),
      .rst            (rst),
      .in_mu_re       (rot[ROT_MU_RE_OFF +: MU_W]),
      .in_mu_im       (rot[ROT_MU_IM_OFF +: MU_W]),
      .in_mu_exp      (rot[ROT_FIELD_W +: MU_EXP_W]),
      .in_kappa_mant  (rot[ROT_KM_OFF +: KAPPA_MANT_W]),
      .in_kappa_exp   (rot[ROT_KE_OFF +: KAPPA_EXP_W]),
      .out_coef1_re   (coef1_re),
      .out_coef1_im   (coef1_im),
      .out_coef2_re   (coef2_re),
      .out_coef2_im   (coef2_im)
    );

    qrd_delay #(
      .WIDTH   (2 * COEF_W),
      .DEPTH   (COEF2_HOLD),
      .SPACING (0)
    ) u_coef2_hold (
      .clk      (clk),
      .token    ('0),
      .in_data  ({coef2_re, coef2_im}),
      .out_data ({coef2_hold_re, coef2_hold_im})
    );

    // The rotation word is zero outside its feed cycle, so each coefficient
    // is zero outside its operation and the two need no select
    logic signed [COEF_W-1:0] m_re;
    logic signed [COEF_W-1:0] m_im;

    assign m_re = coef1_re | coef2_hold_re;
    assign m_im = coef1_im | coef2_hold_im;

    coefficients_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !((|{coef1_re, coef1_im}) && (|{coef2_hold_re, coef2_hold_im})));

    // ------------------------------------------------------------------------
    // Lane
    // ------------------------------------------------------------------------

    qrd_lane u_lane (
      .clk    (clk),
      .x_re   (x_re),
      .x_im   (x_im),
      .m_re   (m_re),
      .m_im   (m_im),
      .w_re   (w_re),
      .w_im   (w_im),
      .out_re (out_re[r]),
      .out_im (out_im[r])
    );

  end

  // Op2 must find its coefficient one cycle after it leaves the unit
  if (COEF2_HOLD < 1) begin : g_coef2_late
    coef2_too_late : assert property (@(posedge clk) 1'b0);
  end

endmodule
