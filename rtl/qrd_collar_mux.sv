// ============================================================================
// qrd_collar_mux.sv
// Self-test collar, one AO22 gate per bit
// ============================================================================

module qrd_collar_mux #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] func_in,
  input  logic [WIDTH-1:0] test_in,
  input  logic             select,
  input  logic             select_n,
  output logic [WIDTH-1:0] mux_out
);

  // Kit cell per bit so that the collar stays exactly one gate and can be
  // held by dont_touch
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    AO22x1_ASAP7_75t_R u_gate (
      .A1 (func_in[b]),
      .A2 (select_n),
      .B1 (test_in[b]),
      .B2 (select),
      .Y  (mux_out[b])
    );
  end

endmodule
