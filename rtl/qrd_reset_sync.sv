// ============================================================================
// qrd_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module qrd_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage_first;
  logic stage_last;

  // The only asynchronous reset of the design. Both stages stay off the
  // scan chains.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage_first <= 1'b1;
      stage_last <= 1'b1;
    end else begin
      stage_first <= 1'b0;
      stage_last <= stage_first;
    end
  end

  assign rst = stage_last;

endmodule
