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
  logic [PARTS-1:0] override_q;

  // Enable registers
  // These registers and the override copies are placed beside the gates,
  // so that only the gate's own OR lies between a register and its enable.
  // The override copy opens the gates one edge after the synchronizer,
  // which is still ahead of the partition reset registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= '1;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        enable_q[p] <= part_busy[p] | bist_active | !gate_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    override_q <= {PARTS{gate_override}};
  end

  // Gates
  for (genvar p = 0; p < PARTS; p++) begin : g_gate
    qrd_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_q[p] | override_q[p]),
      .test_enable (test_mode),
      .gclk        (part_clk[p])
    );
  end

endmodule
