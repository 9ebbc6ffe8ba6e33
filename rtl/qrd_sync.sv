// ============================================================================
// qrd_sync.sv
// Multi-bit flop synchronizer, independent bits
// ============================================================================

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

  // Scan must never end a chain on stage_first, which can go metastable.
  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_later [STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_first <= RESET_VALUE;
      for (int i = 0; i < STAGES - 1; i++) begin
        stage_later[i] <= RESET_VALUE;
      end
    end else begin
      stage_first <= d;
      stage_later[0] <= stage_first;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage_later[i] <= stage_later[i-1];
      end
    end
  end

  assign q = stage_later[STAGES-2];

endmodule
