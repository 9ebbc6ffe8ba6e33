// ============================================================================
// qrd_station.sv
// Spine pipeline station
// ============================================================================

module qrd_station #(
  parameter int WIDTH  = 256,
  parameter int VALIDS = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [VALIDS-1:0] in_valid,
  input  logic [WIDTH-1:0]  in_data,
  output logic [VALIDS-1:0] out_valid,
  output logic [WIDTH-1:0]  out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Data loads only with a word, to keep idle stations quiet
  always_ff @(posedge clk) begin
    if (|in_valid) begin
      out_data <= in_data;
    end
  end

endmodule
