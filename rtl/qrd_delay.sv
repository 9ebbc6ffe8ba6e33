// ============================================================================
// qrd_delay.sv
// Register delay line of fixed depth
// ============================================================================

// With SPACING 0 the line shifts every cycle. With SPACING n, values follow
// each other at least n cycles apart, so one register covers n cycles of the
// depth: stage k loads when token[k*n] is high, where token[0] marks the
// cycle in which the value is at the input, and holds it until the next
// value arrives. The token is unused with SPACING 0.
module qrd_delay #(
  parameter  int WIDTH   = 1,
  parameter  int DEPTH   = 1,
  parameter  int SPACING = 0,
  localparam int STEP    = (SPACING > 0) ? SPACING : 1,
  localparam int STAGES  = (DEPTH + STEP - 1) / STEP,
  localparam int TOKEN_W = (DEPTH > 0) ? DEPTH : 1
) (
  input  logic               clk,
  input  logic [TOKEN_W-1:0] token,
  input  logic [WIDTH-1:0]   in_data,
  output logic [WIDTH-1:0]   out_data
);

  if (STAGES == 0) begin : g_wire

    assign out_data = in_data;

  end else if (SPACING == 0) begin : g_shift

    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      stage[0] <= in_data;
      for (int k = 1; k < STAGES; k++) begin
        stage[k] <= stage[k-1];
      end
    end

    assign out_data = stage[STAGES-1];

  end else begin : g_hold

    logic [WIDTH-1:0] stage [STAGES];

    always_ff @(posedge clk) begin
      if (token[0]) begin
        stage[0] <= in_data;
      end
      for (int k = 1; k < STAGES; k++) begin
        if (token[k*SPACING]) begin
          stage[k] <= stage[k-1];
        end
      end
    end

    assign out_data = stage[STAGES-1];

  end

endmodule
