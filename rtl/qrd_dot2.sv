// ============================================================================
// qrd_dot2.sv
// Two-stage sum of two signed products
// ============================================================================

module qrd_dot2 #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                      clk,
  input  logic signed [A_W-1:0]     in_a0,
  input  logic signed [B_W-1:0]     in_b0,
  input  logic signed [A_W-1:0]     in_a1,
  input  logic signed [B_W-1:0]     in_b1,
  output logic signed [A_W+B_W:0]   out_sum
);

  localparam int LOW_W  = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int SUM_W  = A_W + B_W + 1;

  logic signed [A_W+LOW_W:0]    low0;
  logic signed [A_W+LOW_W:0]    low1;
  logic signed [A_W+HIGH_W-1:0] high0;
  logic signed [A_W+HIGH_W-1:0] high1;

  // Half arrays
  always_ff @(posedge clk) begin
    low0  <= in_a0 * $signed({1'b0, in_b0[LOW_W-1:0]});
    low1  <= in_a1 * $signed({1'b0, in_b1[LOW_W-1:0]});
    high0 <= in_a0 * $signed(in_b0[B_W-1:LOW_W]);
    high1 <= in_a1 * $signed(in_b1[B_W-1:LOW_W]);
  end

  // One carry-save sum of the four halves
  always_ff @(posedge clk) begin
    out_sum <= SUM_W'(low0) + SUM_W'(low1) + ((SUM_W'(high0) + SUM_W'(high1)) <<< LOW_W);
  end

endmodule
