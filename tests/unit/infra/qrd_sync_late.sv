// ============================================================================
// qrd_sync_late.sv
// Flop synchronizer model with one bit a cycle late
// ============================================================================

`timescale 1ns/1ps

package qrd_late_pkg;

  // Instance name ending and bit that resolve one destination cycle late
  string instance_end = "";
  int    late_bit     = -1;

endpackage

// Same ports and stages as the design's synchronizer. In the chosen
// instance one bit takes a third stage, as when its first stage resolves
// to the old value at every change.
module qrd_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES+1];
  logic [WIDTH-1:0] late;
  string            path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic bit chosen();
    int ending = qrd_late_pkg::instance_end.len();
    if (ending == 0 || path.len() < ending) begin
      return 1'b0;
    end
    return path.substr(path.len() - ending, path.len() - 1) == qrd_late_pkg::instance_end;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      late[i] <= chosen() && i == qrd_late_pkg::late_bit;
    end
    if (rst) begin
      for (int s = 0; s <= STAGES; s++) begin
        stage[s] <= RESET_VALUE;
      end
    end else begin
      stage[0] <= d;
      for (int s = 1; s <= STAGES; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign q[i] = late[i] ? stage[STAGES][i] : stage[STAGES-1][i];
  end

endmodule
