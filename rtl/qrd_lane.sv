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

  // Radix-4 digits of m select multiples of w. Each product of a part has
  // DIGITS rows of ROW_W bits, and every part is a sum of two products, a
  // row of the last two negation bits and a constant row.
  localparam int DIGITS    = COEF_W / 2;
  localparam int ROW_W     = LANE_W + 2;
  localparam int SUM_W     = COEF_W + LANE_W + 1;
  localparam int SCALED_W  = SUM_W - COEF_FRAC;
  localparam int ROWS      = 2 * DIGITS + 2;
  localparam int HELD_ROWS = 5;

  localparam logic signed [SCALED_W-1:0] LANE_MAX = SCALED_W'((1 <<< (LANE_W - 1)) - 1);
  localparam logic signed [SCALED_W-1:0] LANE_MIN = -SCALED_W'(1 <<< (LANE_W - 1));

  // Each row keeps its sign bit inverted and the constant takes back 2^top
  // of every row, which avoids sign extension. The rounding half joins it.
  function automatic logic [SUM_W-1:0] constant_row();
    logic [SUM_W-1:0] result;
    result = SUM_W'(1) << (COEF_FRAC - 1);
    for (int j = 0; j < 2 * DIGITS; j++) begin
      result = result - (SUM_W'(1) << (2 * (j % DIGITS) + ROW_W - 1));
    end
    return result;
  endfunction

  localparam logic [SUM_W-1:0] CONSTANT = constant_row();

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  // Rows are added in layers of 3:2 counters until at most LIMIT are left
  function automatic logic [ROWS*SUM_W-1:0] reduce(input logic [ROWS*SUM_W-1:0] rows,
                                                   input int count_in, input int limit);
    logic [SUM_W-1:0] level [ROWS];
    logic [SUM_W-1:0] next  [ROWS];
    int               count;
    int               fill;
    for (int i = 0; i < ROWS; i++) begin
      level[i] = rows[i*SUM_W +: SUM_W];
      next[i]  = '0;
    end
    count = count_in;
    for (int step = 0; step < ROWS; step++) begin
      if (count > limit) begin
        fill = 0;
        for (int i = 0; i < ROWS; i += 3) begin
          if (i + 2 < count) begin
            next[fill]     = level[i] ^ level[i+1] ^ level[i+2];
            next[fill + 1] = ((level[i] & level[i+1]) | (level[i] & level[i+2])
                             | (level[i+1] & level[i+2])) << 1;
            fill = fill + 2;
          end else begin
            for (int j = i; j < ROWS; j++) begin
              if (j < count) begin
                next[fill] = level[j];
                fill = fill + 1;
              end
            end
          end
        end
        for (int i = 0; i < ROWS; i++) begin
          level[i] = (i < fill) ? next[i] : '0;
        end
        count = fill;
      end
    end
    for (int i = 0; i < ROWS; i++) begin
      rows[i*SUM_W +: SUM_W] = level[i];
    end
    return rows;
  endfunction

  // ==========================================================================
  // Stage 1: digit selection and first reduction
  // ==========================================================================

  logic [DIGITS-1:0] one_re;
  logic [DIGITS-1:0] two_re;
  logic [DIGITS-1:0] negative_re;
  logic [DIGITS-1:0] one_im;
  logic [DIGITS-1:0] two_im;
  logic [DIGITS-1:0] negative_im;

  always_comb begin
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0] group_re;
      logic [2:0] group_im;
      group_re       = {m_re[2*j+1], m_re[2*j], (j > 0) ? m_re[2*j-1] : 1'b0};
      group_im       = {m_im[2*j+1], m_im[2*j], (j > 0) ? m_im[2*j-1] : 1'b0};
      one_re[j]      = group_re[1] ^ group_re[0];
      two_re[j]      = (group_re == 3'b011) | (group_re == 3'b100);
      negative_re[j] = group_re[2] & ~(group_re[1] & group_re[0]);
      one_im[j]      = group_im[1] ^ group_im[0];
      two_im[j]      = (group_im == 3'b011) | (group_im == 3'b100);
      negative_im[j] = group_im[2] & ~(group_im[1] & group_im[0]);
    end
  end

  // One row of digit j times w, in ones' complement when negative, with the
  // sign bit inverted
  function automatic logic [ROW_W-1:0] digit_row(input logic signed [LANE_W-1:0] w,
                                                 input logic one, input logic two,
                                                 input logic negative);
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;
    magnitude = ({ROW_W{one}} & ROW_W'(w)) | ({ROW_W{two}} & (ROW_W'(w) << 1));
    row = negative ? ~magnitude : magnitude;
    row[ROW_W-1] = ~row[ROW_W-1];
    return row;
  endfunction

  logic [ROWS*SUM_W-1:0] rows_re;
  logic [ROWS*SUM_W-1:0] rows_im;

  // re = m_re w_re - m_im w_im, im = m_re w_im + m_im w_re. The +1 of a
  // negative row goes into the free low bits of the next row of its product.
  always_comb begin
    logic negative_sub;
    rows_re = '0;
    rows_im = '0;
    for (int j = 0; j < DIGITS; j++) begin
      negative_sub = ~negative_im[j] & (one_im[j] | two_im[j]);
      rows_re[j*SUM_W + 2*j +: ROW_W] =
        digit_row(w_re, one_re[j], two_re[j], negative_re[j]);
      rows_re[(DIGITS + j)*SUM_W + 2*j +: ROW_W] =
        digit_row(w_im, one_im[j], two_im[j], negative_sub);
      rows_im[j*SUM_W + 2*j +: ROW_W] =
        digit_row(w_im, one_re[j], two_re[j], negative_re[j]);
      rows_im[(DIGITS + j)*SUM_W + 2*j +: ROW_W] =
        digit_row(w_re, one_im[j], two_im[j], negative_im[j]);
      if (j > 0) begin
        rows_re[j*SUM_W + 2*(j-1)] = negative_re[j-1];
        rows_re[(DIGITS + j)*SUM_W + 2*(j-1)] =
          ~negative_im[j-1] & (one_im[j-1] | two_im[j-1]);
        rows_im[j*SUM_W + 2*(j-1)] = negative_re[j-1];
        rows_im[(DIGITS + j)*SUM_W + 2*(j-1)] = negative_im[j-1];
      end
    end
    negative_sub = ~negative_im[DIGITS-1] & (one_im[DIGITS-1] | two_im[DIGITS-1]);
    rows_re[2*DIGITS*SUM_W +: SUM_W] =
      (SUM_W'(negative_re[DIGITS-1]) + SUM_W'(negative_sub)) << (2 * (DIGITS - 1));
    rows_im[2*DIGITS*SUM_W +: SUM_W] =
      (SUM_W'(negative_re[DIGITS-1]) + SUM_W'(negative_im[DIGITS-1])) << (2 * (DIGITS - 1));
    rows_re[(2*DIGITS + 1)*SUM_W +: SUM_W] = CONSTANT;
    rows_im[(2*DIGITS + 1)*SUM_W +: SUM_W] = CONSTANT;
  end

  logic [ROWS*SUM_W-1:0]    reduced_re;
  logic [ROWS*SUM_W-1:0]    reduced_im;
  logic [SUM_W-1:0]         held_re [HELD_ROWS];
  logic [SUM_W-1:0]         held_im [HELD_ROWS];
  logic signed [LANE_W-1:0] x_re_1;
  logic signed [LANE_W-1:0] x_im_1;

  assign reduced_re = reduce(rows_re, ROWS, HELD_ROWS);
  assign reduced_im = reduce(rows_im, ROWS, HELD_ROWS);

  always_ff @(posedge clk) begin
    for (int i = 0; i < HELD_ROWS; i++) begin
      held_re[i] <= reduced_re[i*SUM_W +: SUM_W];
      held_im[i] <= reduced_im[i*SUM_W +: SUM_W];
    end
    x_re_1 <= x_re;
    x_im_1 <= x_im;
  end

  // ==========================================================================
  // Stage 2: reduction to a sum and a carry word, with x * 2^14
  // ==========================================================================

  logic [ROWS*SUM_W-1:0]    gathered_re;
  logic [ROWS*SUM_W-1:0]    gathered_im;
  logic [ROWS*SUM_W-1:0]    final_re;
  logic [ROWS*SUM_W-1:0]    final_im;

  always_comb begin
    gathered_re = '0;
    gathered_im = '0;
    for (int i = 0; i < HELD_ROWS; i++) begin
      gathered_re[i*SUM_W +: SUM_W] = held_re[i];
      gathered_im[i*SUM_W +: SUM_W] = held_im[i];
    end
    gathered_re[HELD_ROWS*SUM_W +: SUM_W] = SUM_W'(x_re_1) << COEF_FRAC;
    gathered_im[HELD_ROWS*SUM_W +: SUM_W] = SUM_W'(x_im_1) << COEF_FRAC;
  end

  // Six rows take the same three layers as five
  assign final_re = reduce(gathered_re, HELD_ROWS + 1, 2);
  assign final_im = reduce(gathered_im, HELD_ROWS + 1, 2);

  logic [SUM_W-1:0]         sum_re;
  logic [SUM_W-1:0]         carry_re;
  logic [SUM_W-1:0]         sum_im;
  logic [SUM_W-1:0]         carry_im;

  always_ff @(posedge clk) begin
    sum_re   <= final_re[0 +: SUM_W];
    carry_re <= final_re[SUM_W +: SUM_W];
    sum_im   <= final_im[0 +: SUM_W];
    carry_im <= final_im[SUM_W +: SUM_W];
  end

  // ==========================================================================
  // Stage 3: carry chain, scale and saturate
  // ==========================================================================

  logic [SUM_W-1:0]           whole_re;
  logic [SUM_W-1:0]           whole_im;
  logic signed [SCALED_W-1:0] total_re;
  logic signed [SCALED_W-1:0] total_im;

  assign whole_re = sum_re + carry_re;
  assign whole_im = sum_im + carry_im;
  assign total_re = whole_re[SUM_W-1:COEF_FRAC];
  assign total_im = whole_im[SUM_W-1:COEF_FRAC];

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
