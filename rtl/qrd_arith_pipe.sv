// ============================================================================
// qrd_arith_pipe.sv
// Plain register pipeline of the arithmetic units
// ============================================================================

module qrd_arith_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= in_data;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign out_data = stage[DEPTH-1];

endmodule
