// ============================================================================
// tb_qrd_lane.sv
// Lane bench against the lane operation in wide integers
// ============================================================================

`timescale 1ns/1ps

module tb_qrd_lane;

  import qrd_arith_pkg::*;

  localparam int COUNT = 200000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic signed [LANE_W-1:0] x_re;
  logic signed [LANE_W-1:0] x_im;
  logic signed [COEF_W-1:0] m_re;
  logic signed [COEF_W-1:0] m_im;
  logic signed [LANE_W-1:0] w_re;
  logic signed [LANE_W-1:0] w_im;
  logic signed [LANE_W-1:0] out_re;
  logic signed [LANE_W-1:0] out_im;

  qrd_lane u_dut (
    .clk    (clk),
    .x_re   (x_re),
    .x_im   (x_im),
    .m_re   (m_re),
    .m_im   (m_im),
    .w_re   (w_re),
    .w_im   (w_im),
    .out_re (out_re),
    .out_im (out_im)
  );

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic longint saturate(longint value);
    longint high;
    longint low;
    high = (64'sd1 <<< (LANE_W - 1)) - 1;
    low = -(64'sd1 <<< (LANE_W - 1));
    return (value > high) ? high : ((value < low) ? low : value);
  endfunction

  function automatic longint lane_part(longint x, longint product);
    return saturate(x + ((product + (64'sd1 <<< (COEF_FRAC - 1))) >>> COEF_FRAC));
  endfunction

  // ==========================================================================
  // Operands: corners and random values
  // ==========================================================================

  int unsigned seed = 11;

  function automatic int unsigned next_random();
    seed = seed * 1664525 + 1013904223;
    return seed;
  endfunction

  function automatic longint pick(int width);
    int unsigned choice;
    longint high;
    high = (64'sd1 <<< (width - 1)) - 1;
    choice = next_random() % 8;
    case (choice)
      0: return high;
      1: return -high - 1;
      2: return 0;
      3: return (next_random() % 2) ? 1 : -1;
      default: return longint'($signed(next_random())) >>> (32 - width);
    endcase
  endfunction

  longint expect_re [$];
  longint expect_im [$];
  int     errors = 0;

  initial begin
    for (int n = 0; n < COUNT + 3; n++) begin
      @(negedge clk);
      if (n >= 3) begin
        longint want_re;
        longint want_im;
        want_re = expect_re.pop_front();
        want_im = expect_im.pop_front();
        if (longint'(out_re) != want_re || longint'(out_im) != want_im) begin
          errors++;
          if (errors <= 5) begin
            $display("BENCH FAIL operation %0d: out %0d %0d expected %0d %0d",
                     n - 3, out_re, out_im, want_re, want_im);
          end
        end
      end
      x_re = LANE_W'(pick(LANE_W));
      x_im = LANE_W'(pick(LANE_W));
      m_re = COEF_W'(pick(COEF_W));
      m_im = COEF_W'(pick(COEF_W));
      w_re = LANE_W'(pick(LANE_W));
      w_im = LANE_W'(pick(LANE_W));
      expect_re.push_back(lane_part(x_re, longint'(m_re) * w_re - longint'(m_im) * w_im));
      expect_im.push_back(lane_part(x_im, longint'(m_re) * w_im + longint'(m_im) * w_re));
    end
    $display("lane: %0d operations checked", COUNT);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
