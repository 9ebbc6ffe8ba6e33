// ============================================================================
// qrd_bist_compare.sv
// Self-test operation issue and read compare
// ============================================================================

module qrd_bist_compare #(
  parameter int MACROS = 6
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     bist_mode,
  input  logic                     bist_clear,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic [7:0]               bist_addr,
  input  logic [1:0]               bist_pattern,

  output logic                     collar_ce,
  output logic                     collar_we,
  output logic [7:0]               collar_addr,
  output logic [127:0]             collar_wdata,

  input  logic [MACROS-1:0][127:0] capture,
  output logic [MACROS-1:0]        fail
);

  logic [2:0]        check;
  logic [1:0]        expected_late;
  logic [1:0]        expected_last;
  logic [127:0]      expected_word;
  logic [MACROS-1:0] mismatch;

  // ---------------------------------------------------------------------------
  // Operation to the collars
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      collar_ce <= 1'b0;
      collar_we <= 1'b0;
    end else begin
      collar_ce <= bist_valid;
      collar_we <= bist_valid & bist_write;
    end
  end

  always_ff @(posedge clk) begin
    collar_addr <= bist_addr;
  end

  // Background expansion is registered, so that each macro pin sees only its
  // collar gate after a flop. Bit 0 of the pattern selects the checkerboard
  // on odd bits, bit 1 inverts.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 128; j++) begin
      collar_wdata[j] <= bist_pattern[1] ^ (bist_pattern[0] & j[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Expected word alongside the read
  // ---------------------------------------------------------------------------

  // The macro samples one cycle after the operation registers, and the
  // capture register loads one cycle after that.
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= '0;
    end else begin
      check[0] <= bist_mode & bist_valid & ~bist_write;
      check[1] <= check[0];
      check[2] <= check[1];
    end
  end

  always_ff @(posedge clk) begin
    expected_late <= collar_wdata[1:0];
    expected_last <= expected_late;
  end

  assign expected_word = {64{expected_last}};

  // ---------------------------------------------------------------------------
  // Compare and sticky flags
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign mismatch[m] = |(capture[m] ^ expected_word);
  end

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= '0;
    end else if (check[2]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
