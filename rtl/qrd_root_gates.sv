// ============================================================================
// qrd_root_gates.sv
// Partition root clock gates with reset override
// ============================================================================

module qrd_root_gates #(
  parameter int PARTS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [PARTS-1:0] part_busy,
  input  logic             bist_active,
  input  logic             gate_en,
  input  logic             gate_override,
  input  logic             test_mode,
  output logic [PARTS-1:0] part_clk
);

  logic [PARTS-1:0] enable_q;

  // Enable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '1;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        enable_q[p] <= part_busy[p] | bist_active | !gate_en;
      end
    end
  end

  // Gates
  for (genvar p = 0; p < PARTS; p++) begin : g_gate
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_q[p] | gate_override),
      .test_enable (test_mode),
      .gclk        (part_clk[p])
    );
  end

endmodule
