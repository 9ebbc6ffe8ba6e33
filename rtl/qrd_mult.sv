// ============================================================================
// qrd_mult.sv
// Two-stage signed multiplier
// ============================================================================

module qrd_mult #(
  parameter int A_W = 16,
  parameter int B_W = 16
) (
  input  logic                        clk,
  input  logic signed [A_W-1:0]       in_a,
  input  logic signed [B_W-1:0]       in_b,
  output logic signed [A_W+B_W-1:0]   out_product
);

  localparam int LOW_W  = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;

  logic signed [A_W+LOW_W:0]    partial_low;
  logic signed [A_W+HIGH_W-1:0] partial_high;

  // Split operand b so that each stage holds half the array
  always_ff @(posedge clk) begin
    partial_low  <= in_a * $signed({1'b0, in_b[LOW_W-1:0]});
    partial_high <= in_a * $signed(in_b[B_W-1:LOW_W]);
  end

  always_ff @(posedge clk) begin
    out_product <= (A_W+B_W)'(partial_low) + ((A_W+B_W)'(partial_high) <<< LOW_W);
  end

endmodule
