// ============================================================================
// qrd_recip.sv
// Mantissa reciprocal, seed table and one Newton step
// ============================================================================

module qrd_recip (
  input  logic        clk,
  input  logic [15:0] in_mant,
  output logic [15:0] out_recip
);

  // out_recip is about 2^31 / in_mant for in_mant in [2^15, 2^16), after
  // four cycles. in_mant must come from a register, because the seed is
  // looked up in the cycle of the first product.

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  logic [9:0] seed_rom [128];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    assign seed_rom[i] = 10'(((1 << 19) + 257 + 2 * i) / (2 * (257 + 2 * i)));
  end

  logic [9:0] seed_1;

  assign seed_1 = seed_rom[in_mant[14:8]];

  // --------------------------------------------------------------------------
  // Error of the seed
  // --------------------------------------------------------------------------

  // 2^25 - m * seed wraps to 19 bits, so only the low bits of the product
  // are formed, and the negation goes into the final sum.
  localparam int LOW_W = 5;

  logic [20:0] check_low_2;
  logic [18:0] check_high_2;
  logic [9:0]  seed_2;
  logic signed [18:0] error_3;
  logic [9:0]  seed_3;

  always_ff @(posedge clk) begin
    check_low_2  <= in_mant * seed_1[LOW_W-1:0];
    check_high_2 <= 19'(in_mant * seed_1[9:LOW_W]);
    seed_2       <= seed_1;
  end

  always_ff @(posedge clk) begin
    error_3 <= 19'(19'd0 - 19'(check_low_2) - (check_high_2 << LOW_W));
    seed_3  <= seed_2;
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  logic signed [25:0] step_low_4;
  logic signed [25:0] step_high_4;
  logic        [9:0]  seed_4;
  logic signed [37:0] sum_5;

  always_ff @(posedge clk) begin
    step_low_4  <= 26'(error_3 * $signed({1'b0, seed_3[LOW_W-1:0]}));
    step_high_4 <= 26'(error_3 * $signed({1'b0, seed_3[9:LOW_W]}));
    seed_4      <= seed_3;
  end

  // The seed term has no bits below 2^25, so the floor shift of the whole
  // sum equals the model's shift of the product alone.
  assign sum_5 = 38'(step_low_4) + (38'(step_high_4) <<< LOW_W) + $signed({2'b00, seed_4, 25'd0});

  always_ff @(posedge clk) begin
    out_recip <= (sum_5[37:35] != 3'd0) ? 16'hffff : sum_5[34:19];
  end

endmodule
