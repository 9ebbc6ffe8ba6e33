// ============================================================================
// qrd_reset_tree.sv
// Reset synchronizers and registered reset distribution
// ============================================================================

module qrd_reset_tree #(
  parameter int PARTS         = 4,
  parameter int RELEASE_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic             core_rst,
  output logic             merge_rst,
  output logic [PARTS-1:0] part_rst,
  output logic             ring_rst,
  output logic [PARTS-1:0] part_ring_rst,
  output logic             core_released,
  output logic             gate_override
);

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic core_rst_sync;
  logic part_rst_trunk;
  logic [$clog2(RELEASE_DEPTH+1)-1:0] release_count;

  qrd_reset_sync u_core_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (core_rst_sync)
  );

  // The merge has a reset register of its own, because its reset flops
  // spread over the whole north end of the spine.
  // The spine's resets are held until the partition reset registers have
  // fallen. A pulse on rst_n that spans no edge is held by the synchronizer
  // for two edges only, and the spine would otherwise leave reset before
  // the partitions enter it and take their old result words.
  logic spine_hold;

  assign spine_hold = core_rst_sync | part_rst_trunk | (|part_rst);

  always_ff @(posedge clk) begin
    core_rst <= spine_hold;
    merge_rst <= spine_hold;
    part_rst_trunk <= core_rst_sync;
    for (int p = 0; p < PARTS; p++) begin
      part_rst[p] <= part_rst_trunk;
    end
  end

  // Release count
  // The count covers the two distribution stages, the partition's own reset
  // register and a margin, so every clock gate stays open until the
  // released reset has reached every partition flop.
  always_ff @(posedge clk) begin
    if (core_rst_sync) begin
      release_count <= '0;
      core_released <= 1'b0;
    end else begin
      if (release_count != RELEASE_DEPTH[$bits(release_count)-1:0]) begin
        release_count <= release_count + 1'b1;
      end
      core_released <= release_count == RELEASE_DEPTH[$bits(release_count)-1:0];
    end
  end

  // The synchronizer output joins the override directly, so the gates open
  // as soon as the reset is asserted and before any clock edge clears the
  // credit state.
  assign gate_override = core_rst_sync | !core_released;

  // --------------------------------------------------------------------------
  // Ring domain
  // --------------------------------------------------------------------------

  logic ring_rst_sync;
  logic part_ring_rst_trunk;

  qrd_reset_sync u_ring_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst <= ring_rst_sync;
    part_ring_rst_trunk <= ring_rst_sync;
    for (int p = 0; p < PARTS; p++) begin
      part_ring_rst[p] <= part_ring_rst_trunk;
    end
  end

endmodule
