// ============================================================================
// qrd_rsqrt.sv
// Mantissa inverse square root, seed table and one Newton step
// ============================================================================

module qrd_rsqrt (
  input  logic        clk,
  input  logic [16:0] in_mant,
  output logic [15:0] out_root
);

  // out_root is about 2^16 / sqrt(in_mant / 2^15) for in_mant in
  // [2^15, 2^17), four cycles after in_mant. The seed is looked up in the
  // input cycle, so in_mant may come through a select.

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  // Entry i is round(sqrt(2^31 / (2i + 129))), the seed at the middle of
  // interval i + 64 of the input's top eight bits.
  localparam logic [11:0] SEED [192] = '{
    12'd4080, 12'd4049, 12'd4018, 12'd3988, 12'd3959, 12'd3931, 12'd3903, 12'd3875,
    12'd3848, 12'd3822, 12'd3796, 12'd3771, 12'd3746, 12'd3722, 12'd3698, 12'd3675,
    12'd3652, 12'd3630, 12'd3608, 12'd3586, 12'd3565, 12'd3544, 12'd3523, 12'd3503,
    12'd3483, 12'd3464, 12'd3444, 12'd3426, 12'd3407, 12'd3389, 12'd3371, 12'd3353,
    12'd3336, 12'd3319, 12'd3302, 12'd3285, 12'd3269, 12'd3252, 12'd3237, 12'd3221,
    12'd3205, 12'd3190, 12'd3175, 12'd3160, 12'd3146, 12'd3131, 12'd3117, 12'd3103,
    12'd3089, 12'd3076, 12'd3062, 12'd3049, 12'd3036, 12'd3023, 12'd3010, 12'd2998,
    12'd2985, 12'd2973, 12'd2961, 12'd2949, 12'd2937, 12'd2925, 12'd2913, 12'd2902,
    12'd2891, 12'd2879, 12'd2868, 12'd2858, 12'd2847, 12'd2836, 12'd2825, 12'd2815,
    12'd2805, 12'd2794, 12'd2784, 12'd2774, 12'd2764, 12'd2755, 12'd2745, 12'd2735,
    12'd2726, 12'd2717, 12'd2707, 12'd2698, 12'd2689, 12'd2680, 12'd2671, 12'd2662,
    12'd2653, 12'd2645, 12'd2636, 12'd2628, 12'd2619, 12'd2611, 12'd2603, 12'd2595,
    12'd2586, 12'd2578, 12'd2571, 12'd2563, 12'd2555, 12'd2547, 12'd2539, 12'd2532,
    12'd2524, 12'd2517, 12'd2510, 12'd2502, 12'd2495, 12'd2488, 12'd2481, 12'd2473,
    12'd2466, 12'd2460, 12'd2453, 12'd2446, 12'd2439, 12'd2432, 12'd2426, 12'd2419,
    12'd2412, 12'd2406, 12'd2399, 12'd2393, 12'd2387, 12'd2380, 12'd2374, 12'd2368,
    12'd2362, 12'd2356, 12'd2350, 12'd2344, 12'd2338, 12'd2332, 12'd2326, 12'd2320,
    12'd2314, 12'd2308, 12'd2303, 12'd2297, 12'd2291, 12'd2286, 12'd2280, 12'd2275,
    12'd2269, 12'd2264, 12'd2259, 12'd2253, 12'd2248, 12'd2243, 12'd2237, 12'd2232,
    12'd2227, 12'd2222, 12'd2217, 12'd2212, 12'd2207, 12'd2202, 12'd2197, 12'd2192,
    12'd2187, 12'd2182, 12'd2177, 12'd2172, 12'd2168, 12'd2163, 12'd2158, 12'd2154,
    12'd2149, 12'd2144, 12'd2140, 12'd2135, 12'd2131, 12'd2126, 12'd2122, 12'd2117,
    12'd2113, 12'd2109, 12'd2104, 12'd2100, 12'd2096, 12'd2091, 12'd2087, 12'd2083,
    12'd2079, 12'd2075, 12'd2070, 12'd2066, 12'd2062, 12'd2058, 12'd2054, 12'd2050
  };

  // Bits 23:8 of each seed squared, the only bits of the square that the
  // error uses, and bits 25:9 of the input's top bits times the square,
  // negated and wrapped. Only the nine low bits of the input are then
  // multiplied, in the error's own cycle.
  logic [15:0] square_rom [192];
  logic [16:0] top_rom [192];

  for (genvar i = 0; i < 192; i++) begin : g_square
    assign square_rom[i] = 16'((int'(SEED[i]) * int'(SEED[i])) >> 8);
    assign top_rom[i]    = 17'(0 - (i + 64) * int'(square_rom[i]));
  end

  logic [11:0] seed_1;
  logic [15:0] square_1;
  logic [16:0] top_1;
  logic [8:0]  low_1;

  always_ff @(posedge clk) begin
    seed_1   <= SEED[in_mant[16:9] - 8'd64];
    square_1 <= square_rom[in_mant[16:9] - 8'd64];
    top_1    <= top_rom[in_mant[16:9] - 8'd64];
    low_1    <= in_mant[8:0];
  end

  // --------------------------------------------------------------------------
  // Error of the seed
  // --------------------------------------------------------------------------

  // 2^31 - m * s^2 wraps to 26 bits before the shift
  logic signed [19:0] error_2;
  logic        [11:0] seed_2;

  always_ff @(posedge clk) begin
    error_2 <= 20'($signed(26'({top_1, 9'd0} - 26'(low_1 * square_1))) >>> 6);
    seed_2  <= seed_1;
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  logic signed [23:0] step_low_3;
  logic signed [22:0] step_high_3;
  logic        [11:0] seed_3;
  logic signed [38:0] sum_4;

  always_ff @(posedge clk) begin
    step_low_3  <= $signed({1'b0, seed_2}) * $signed({1'b0, error_2[9:0]});
    step_high_3 <= $signed({1'b0, seed_2}) * $signed(error_2[19:10]);
    seed_3      <= seed_2;
  end

  // The seed term has no bits below 2^26, so the floor shift of the whole
  // sum equals the seed plus the floor shift of the step alone.
  assign sum_4 = 39'(step_low_3) + (39'(step_high_3) <<< 10) + $signed({1'b0, seed_3, 26'd0});

  always_ff @(posedge clk) begin
    out_root <= ($signed(sum_4[38:22]) > 17'sd65535) ? 16'hffff : sum_4[37:22];
  end

endmodule
