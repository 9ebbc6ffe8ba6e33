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
  // seven cycles.

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  logic [9:0] seed_rom [128];

  for (genvar i = 0; i < 128; i++) begin : g_seed
    assign seed_rom[i] = 10'(((1 << 19) + 257 + 2 * i) / (2 * (257 + 2 * i)));
  end

  logic [9:0]  seed_1;
  logic [15:0] mant_1;

  always_ff @(posedge clk) begin
    seed_1 <= seed_rom[in_mant[14:8]];
    mant_1 <= in_mant;
  end

  // --------------------------------------------------------------------------
  // Error of the seed
  // --------------------------------------------------------------------------

  logic signed [27:0] check_3;
  logic        [9:0]  seed_2;
  logic        [9:0]  seed_3;
  logic signed [18:0] error_4;
  logic        [9:0]  seed_4;

  qrd_mult #(.A_W(17), .B_W(11)) u_check (
    .clk         (clk),
    .in_a        ($signed({1'b0, mant_1})),
    .in_b        ($signed({1'b0, seed_1})),
    .out_product (check_3)
  );

  always_ff @(posedge clk) begin
    seed_2  <= seed_1;
    seed_3  <= seed_2;
    error_4 <= 19'((28'sd1 <<< 25) - check_3);
    seed_4  <= seed_3;
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  logic signed [29:0] step_6;
  logic        [9:0]  seed_5;
  logic        [9:0]  seed_6;
  logic signed [17:0] sum_7;

  qrd_mult #(.A_W(11), .B_W(19)) u_step (
    .clk         (clk),
    .in_a        ($signed({1'b0, seed_4})),
    .in_b        (error_4),
    .out_product (step_6)
  );

  always_ff @(posedge clk) begin
    seed_5 <= seed_4;
    seed_6 <= seed_5;
  end

  assign sum_7 = $signed({2'b00, seed_6, 6'b0}) + 18'(step_6 >>> 19);

  always_ff @(posedge clk) begin
    out_recip <= (sum_7 > 18'sd65535) ? 16'hffff : sum_7[15:0];
  end

endmodule
