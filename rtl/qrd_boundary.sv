// ============================================================================
// qrd_boundary.sv
// Rotation factors and weights of one column
// ============================================================================

module qrd_boundary
  import qrd_arith_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           in_valid,
  input  logic signed [LANE_W-1:0]       in_re [4],
  input  logic signed [LANE_W-1:0]       in_im [4],
  input  logic        [WEIGHT_W-1:0]     in_weight [4],
  output logic                           out_valid,
  output logic                           out_swap [3],
  output logic signed [MU_W-1:0]         out_mu_re [3],
  output logic signed [MU_W-1:0]         out_mu_im [3],
  output logic        [MU_EXP_W-1:0]     out_mu_exp,
  output logic        [KAPPA_MANT_W-1:0] out_kappa_mant [3],
  output logic        [KAPPA_EXP_W-1:0]  out_kappa_exp [3],
  output logic        [WEIGHT_W-1:0]     out_weight [4],
  output logic signed [LANE_W-1:0]       out_pivot_re,
  output logic signed [LANE_W-1:0]       out_pivot_im,
  output logic        [ENERGY_W-1:0]     out_energy
);

  localparam int ROWS = 4 - COLUMN;
  localparam int ROTS = 3 - COLUMN;

  localparam int LATENCY = (ROTS > 0) ? BOUNDARY_LAT : BOUNDARY_LAST_LAT;

  // Cycle of each step after the job's input cycle. Row j and rotation t
  // take the step j or t cycles later.
  localparam int AT_NORM     = 0;
  localparam int AT_ENERGY   = AT_NORM + 5;
  localparam int AT_ALIGN    = AT_NORM + 6;
  localparam int AT_PREFIX   = AT_NORM + 8;
  localparam int AT_RECIP    = AT_NORM + 9;
  localparam int AT_ROTATION = AT_NORM + 10;
  localparam int AT_ROUND    = AT_ROTATION + ((ROTS == 2) ? 11 : 9);
  localparam int AT_GATHER   = 16;

  typedef logic signed [9:0] exponent_t;

  // The mu exponent -29 - power_code + n_a - n_b lies in [-53, -8]
  typedef logic signed [6:0] mu_exp_t;

  function automatic logic [WEIGHT_W-1:0] pack_weight(input logic [15:0] mant, input exponent_t exponent);
    exponent_t field;
    field = exponent + exponent_t'(15);
    if (field > exponent_t'(7)) begin
      field = exponent_t'(7);
    end
    if (field < exponent_t'(-8)) begin
      field = exponent_t'(-8);
    end
    return {field[WEIGHT_EXP_W-1:0], mant};
  endfunction

  // Exponent of |u|^2: 13 + power_code for the power, 2 (6 - shift) for
  // the normalization
  function automatic exponent_t magnitude_exponent(input logic [1:0] power_code, input logic [4:0] shift);
    return exponent_t'(25) + exponent_t'(power_code) - exponent_t'(2) * exponent_t'(shift);
  endfunction

  function automatic exponent_t weight_exponent(input logic [WEIGHT_W-1:0] weight);
    return exponent_t'($signed(weight[WEIGHT_W-1:WEIGHT_MANT_W])) - exponent_t'(15);
  endfunction

  // ==========================================================================
  // Job timing
  // ==========================================================================

  // at[c] marks cycle c of the job in flight. A register written at cycle
  // c holds its value through cycle c + 8, when the next job may write it.
  // The marks run to cycle 7 at least, for the spacing check below.
  localparam int TRACK = (LATENCY > 7) ? LATENCY : 7;

  logic [TRACK:1] after;
  logic [TRACK:0] at;

  assign at = {after, in_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      after <= '0;
    end else begin
      after <= at[TRACK-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && (|at[7:1])));
    end
  end

  assign out_valid = at[LATENCY];


  if (ROTS == 0) begin : g_last

    // ========================================================================
    // Job registers
    // ========================================================================

    logic signed [LANE_W-1:0] pivot_re;
    logic signed [LANE_W-1:0] pivot_im;
    logic [WEIGHT_W-1:0]      weight [4];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        pivot_re <= in_re[COLUMN];
        pivot_im <= in_im[COLUMN];
        weight   <= in_weight;
      end
    end

    // ========================================================================
    // Energy of the last row
    // ========================================================================

    // Normalize
    logic signed [15:0] top_re;
    logic signed [15:0] top_im;
    logic [4:0]         shift [4];

    always_ff @(posedge clk) begin
      logic [20:0]              flags;
      logic [5:0]               count;
      logic signed [LANE_W-1:0] shifted_re;
      logic signed [LANE_W-1:0] shifted_im;
      flags      = (in_re[COLUMN][20:0] ^ {21{in_re[COLUMN][21]}})
                 | (in_im[COLUMN][20:0] ^ {21{in_im[COLUMN][21]}});
      count      = leading_zeros({flags, 27'd0});
      count      = (count > 6'd21) ? 6'd21 : count;
      shifted_re = in_re[COLUMN] <<< count;
      shifted_im = in_im[COLUMN] <<< count;
      top_re     <= shifted_re[LANE_W-1:LANE_W-16];
      top_im     <= shifted_im[LANE_W-1:LANE_W-16];
      shift[0]   <= count[4:0];
      for (int i = 1; i < 4; i++) begin
        shift[i] <= shift[i-1];
      end
    end

    // Half squares and cross products
    logic [15:0]        high_square_re;
    logic [15:0]        high_square_im;
    logic [15:0]        low_square_re;
    logic [15:0]        low_square_im;
    logic signed [16:0] cross_re;
    logic signed [16:0] cross_im;

    always_ff @(posedge clk) begin
      high_square_re <= 16'($signed(top_re[15:8]) * $signed(top_re[15:8]));
      high_square_im <= 16'($signed(top_im[15:8]) * $signed(top_im[15:8]));
      low_square_re  <= top_re[7:0] * top_re[7:0];
      low_square_im  <= top_im[7:0] * top_im[7:0];
      cross_re       <= 17'($signed(top_re[15:8]) * $signed({1'b0, top_re[7:0]}));
      cross_im       <= 17'($signed(top_im[15:8]) * $signed({1'b0, top_im[7:0]}));
    end

    // Power in one adder stage. A half square is below 2^16, so the high
    // and low half squares of a part are joined without an adder.
    logic [32:0] power_full;

    always_ff @(posedge clk) begin
      power_full <= 33'({high_square_re, low_square_re}) + 33'({high_square_im, low_square_im})
                  + (33'(cross_re) <<< 9) + (33'(cross_im) <<< 9);
    end

    // The power of a normalized value is 0 or in [2^28, 2^31]
    logic [31:0] power;
    logic [18:0] power_scaled;
    logic        power_zero;

    assign power = power_full[31:0];
    assign power_scaled = {power[31:16],
                           power[15] & ~power[31],
                           power[14] & ~(power[31] | power[30]),
                           power[13] & ~(power[31] | power[30] | power[29])};

    always_ff @(posedge clk) begin
      power_zero <= power[31:28] == 4'd0;
    end

    // Energy product as two half arrays, with their sum taken into the
    // normalization below
    logic signed [28:0] energy_low;
    logic signed [28:0] energy_high;
    logic signed [36:0] energy_product;

    always_ff @(posedge clk) begin
      energy_low  <= $signed({1'b0, power_scaled}) * $signed({1'b0, weight[COLUMN][7:0]});
      energy_high <= $signed({1'b0, power_scaled}) * $signed({1'b0, weight[COLUMN][WEIGHT_MANT_W-1:8]});
    end

    assign energy_product = 37'(energy_low) + (37'(energy_high) <<< 8);

    // The energy product has its leading one in bit 30 to 34
    logic [15:0] energy_mant;
    exponent_t   energy_exp;

    always_comb begin
      exponent_t base;
      base        = weight_exponent(weight[COLUMN]) + exponent_t'(10) - exponent_t'(2) * exponent_t'(shift[3]);
      energy_mant = energy_product[30:15];
      energy_exp  = base + exponent_t'(30);
      for (int position = 31; position <= 34; position++) begin
        if (energy_product[position]) begin
          energy_mant = 16'(energy_product >> (position - 15));
          energy_exp  = base + exponent_t'(position);
        end
      end
      if (power_zero) begin
        energy_mant = 16'd0;
        energy_exp  = exponent_t'(0);
      end
    end

    // ========================================================================
    // Outputs
    // ========================================================================

    always_ff @(posedge clk) begin
      if (at[BOUNDARY_LAST_LAT - 1]) begin
        out_pivot_re <= pivot_re;
        out_pivot_im <= pivot_im;
        out_energy   <= {energy_exp[ENERGY_EXP_W-1:0], energy_mant};
        out_weight   <= weight;
      end
    end

    assign out_mu_exp = MU_EXP_W'((1 << MU_EXP_W) - 1);

    for (genvar t = 0; t < 3; t++) begin : g_unused
      assign out_swap[t]       = 1'b0;
      assign out_mu_re[t]      = '0;
      assign out_mu_im[t]      = '0;
      assign out_kappa_mant[t] = '0;
      assign out_kappa_exp[t]  = '0;
    end

  end else begin : g_full

    // ========================================================================
    // Job registers
    // ========================================================================

    logic signed [LANE_W-1:0] u_re [ROWS];
    logic signed [LANE_W-1:0] u_im [ROWS];
    logic [WEIGHT_W-1:0]      weight [4];
    logic signed [LANE_W-1:0] u_re_late [ROWS];
    logic signed [LANE_W-1:0] u_im_late [ROWS];
    logic [WEIGHT_W-1:0]      weight_late [4];

    always_ff @(posedge clk) begin
      if (in_valid) begin
        for (int j = 0; j < ROWS; j++) begin
          u_re[j] <= in_re[COLUMN + j];
          u_im[j] <= in_im[COLUMN + j];
        end
        weight <= in_weight;
      end
      if (at[8]) begin
        u_re_late   <= u_re;
        u_im_late   <= u_im;
        weight_late <= weight;
      end
    end

    // ========================================================================
    // Row terms, one row a cycle
    // ========================================================================

    logic signed [LANE_W-1:0] row_re;
    logic signed [LANE_W-1:0] row_im;

    always_comb begin
      row_re     = '0;
      row_im     = '0;
      if (in_valid) begin
        row_re     = in_re[COLUMN];
        row_im     = in_im[COLUMN];
      end
      for (int j = 1; j < ROWS; j++) begin
        if (at[AT_NORM + j]) begin
          row_re     = u_re[j];
          row_im     = u_im[j];
        end
      end
    end

    // Normalize
    logic signed [15:0]  top_re_n;
    logic signed [15:0]  top_im_n;
    logic [4:0]          shift_n;

    always_ff @(posedge clk) begin
      logic [20:0]              flags;
      logic [5:0]               count;
      logic signed [LANE_W-1:0] shifted_re;
      logic signed [LANE_W-1:0] shifted_im;
      flags      = (row_re[20:0] ^ {21{row_re[21]}}) | (row_im[20:0] ^ {21{row_im[21]}});
      count      = leading_zeros({flags, 27'd0});
      count      = (count > 6'd21) ? 6'd21 : count;
      shifted_re = row_re <<< count;
      shifted_im = row_im <<< count;
      top_re_n   <= shifted_re[LANE_W-1:LANE_W-16];
      top_im_n   <= shifted_im[LANE_W-1:LANE_W-16];
      shift_n    <= count[4:0];
    end

    // Power
    logic signed [32:0]  square_sum;
    logic signed [15:0]  top_re_q [2];
    logic signed [15:0]  top_im_q [2];
    logic [4:0]          shift_q [2];

    // Each square is split at bit 8 into the two half squares and the
    // cross product, which takes about half the array of a general product.
    // A half square is below 2^16, so the two of a part are joined without
    // an adder.
    logic [15:0]        high_square_re;
    logic [15:0]        high_square_im;
    logic [15:0]        low_square_re;
    logic [15:0]        low_square_im;
    logic signed [16:0] cross_re;
    logic signed [16:0] cross_im;

    always_ff @(posedge clk) begin
      high_square_re <= 16'($signed(top_re_n[15:8]) * $signed(top_re_n[15:8]));
      high_square_im <= 16'($signed(top_im_n[15:8]) * $signed(top_im_n[15:8]));
      low_square_re  <= top_re_n[7:0] * top_re_n[7:0];
      low_square_im  <= top_im_n[7:0] * top_im_n[7:0];
      cross_re       <= 17'($signed(top_re_n[15:8]) * $signed({1'b0, top_re_n[7:0]}));
      cross_im       <= 17'($signed(top_im_n[15:8]) * $signed({1'b0, top_im_n[7:0]}));
    end

    always_ff @(posedge clk) begin
      square_sum <= 33'({high_square_re, low_square_re}) + 33'({high_square_im, low_square_im})
                  + ((33'(cross_re) + 33'(cross_im)) <<< 9);
    end

    always_ff @(posedge clk) begin
      top_re_q[0] <= top_re_n;
      top_im_q[0] <= top_im_n;
      shift_q[0]  <= shift_n;
      top_re_q[1] <= top_re_q[0];
      top_im_q[1] <= top_im_q[0];
      shift_q[1]  <= shift_q[0];
    end

    // Row weights are read from the input registers, which hold until cycle 8
    logic [15:0] energy_weight;

    always_ff @(posedge clk) begin
      for (int j = 0; j < ROWS; j++) begin
        if (at[AT_NORM + 2 + j]) begin
          energy_weight <= weight[COLUMN + j][WEIGHT_MANT_W-1:0];
        end
      end
    end

    // The exponent of the energy product is formed a cycle ahead of it
    exponent_t energy_base;

    always_ff @(posedge clk) begin
      for (int j = 0; j < ROWS; j++) begin
        if (at[AT_ENERGY - 1 + j]) begin
          energy_base <= weight_exponent(weight[COLUMN + j]) + exponent_t'(10 + 30)
                       - exponent_t'(2) * exponent_t'(shift_e[0]);
        end
      end
    end

    // The power of a normalized value is 0 or in [2^28, 2^31]
    logic [31:0] power;
    logic [15:0] power_mant;
    logic [1:0]  power_code;

    assign power = square_sum[31:0];

    always_comb begin
      power_code = 2'd0;
      power_mant = power[28:13];
      if (power[31]) begin
        power_code = 2'd3;
        power_mant = power[31:16];
      end else if (power[30]) begin
        power_code = 2'd2;
        power_mant = power[30:15];
      end else if (power[29]) begin
        power_code = 2'd1;
        power_mant = power[29:14];
      end else if (!power[28]) begin
        power_mant = 16'd0;
      end
    end

    // The energy product takes the power's top bits with those below its
    // 16-bit mantissa cleared, which is the mantissa times 2^power_code.
    logic [18:0] power_scaled;

    assign power_scaled = {power[31:16],
                           power[15] & ~power[31],
                           power[14] & ~(power[31] | power[30]),
                           power[13] & ~(power[31] | power[30] | power[29])};

    logic signed [36:0] energy_product;
    logic [15:0]        row_recip;

    qrd_mult #(.A_W(20), .B_W(17)) u_energy (
      .clk         (clk),
      .in_a        ($signed({1'b0, power_scaled})),
      .in_b        ($signed({1'b0, energy_weight})),
      .out_product (energy_product)
    );

    // Row terms wait for the energy product
    logic signed [15:0] top_re_e [2];
    logic signed [15:0] top_im_e [2];
    logic [4:0]         shift_e [2];
    logic [1:0]         power_code_e [2];
    logic [15:0]        power_mant_e [2];

    always_ff @(posedge clk) begin
      top_re_e[0]      <= top_re_q[1];
      top_im_e[0]      <= top_im_q[1];
      shift_e[0]       <= shift_q[1];
      power_code_e[0]  <= power_code;
      power_mant_e[0]  <= power_mant;
      top_re_e[1]      <= top_re_e[0];
      top_im_e[1]      <= top_im_e[0];
      shift_e[1]       <= shift_e[0];
      power_code_e[1]  <= power_code_e[0];
      power_mant_e[1]  <= power_mant_e[0];
    end

    // The energy product has its leading one in bit 30 to 34
    logic [15:0] energy_mant;
    exponent_t   energy_exp;

    always_comb begin
      energy_mant = energy_product[30:15];
      energy_exp  = energy_base;
      for (int position = 31; position <= 34; position++) begin
        if (energy_product[position]) begin
          energy_mant = 16'(energy_product >> (position - 15));
          energy_exp  = energy_base + exponent_t'(position - 30);
        end
      end
    end

    // Row store, written once per job
    logic signed [15:0] top_re [ROWS];
    logic signed [15:0] top_im [ROWS];
    logic [4:0]         shift [ROWS];
    logic [1:0]         power_code_r [ROWS];
    logic [15:0]        magnitude_m [ROWS];
    logic [15:0]        energy_m [ROWS];
    exponent_t          energy_e [ROWS];
    logic [15:0]        recip [ROWS];
    exponent_t          energy_top;
    logic               energy_any;

    // Largest exponent of the rows so far
    logic row_energy;
    logic row_first;
    logic row_any;

    assign row_energy = |at[AT_ENERGY +: ROWS];
    assign row_first  = at[AT_ENERGY];
    assign row_any    = power_mant_e[1] != 16'd0;

    always_ff @(posedge clk) begin
      if (row_energy) begin
        if (row_any && (row_first || !energy_any || energy_exp > energy_top)) begin
          energy_top <= energy_exp;
        end else if (row_first) begin
          energy_top <= exponent_t'(0);
        end
        energy_any <= row_any || (!row_first && energy_any);
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < ROWS; j++) begin
        if (at[AT_ENERGY + j]) begin
          top_re[j]       <= top_re_e[1];
          top_im[j]       <= top_im_e[1];
          shift[j]        <= shift_e[1];
          power_code_r[j] <= power_code_e[1];
          magnitude_m[j]  <= power_mant_e[1];
          if (power_mant_e[1] == 16'd0) begin
            energy_m[j] <= 16'd0;
            energy_e[j] <= exponent_t'(0);
          end else begin
            energy_m[j] <= energy_mant;
            energy_e[j] <= energy_exp;
          end
        end
        if (at[AT_RECIP + j]) begin
          recip[j] <= row_recip;
        end
      end
    end

    // ========================================================================
    // Prefix sums, one a cycle
    // ========================================================================

    logic [15:0] prefix_m;
    exponent_t   prefix_e;

    // Prefix j sums rows 0..j aligned to their largest exponent
    logic [17:0] term [ROWS];
    exponent_t   top_exp;

    // energy_top holds the largest exponent of rows 0..j
    always_ff @(posedge clk) begin
      int last;
      last = 0;
      for (int j = 0; j < ROWS; j++) begin
        if (at[AT_ALIGN + j]) begin
          last = j;
        end
      end
      top_exp <= energy_top;
      for (int i = 0; i < ROWS; i++) begin
        exponent_t distance;
        distance = energy_top - energy_e[i];
        if (i > last || energy_m[i] == 16'd0 || distance > exponent_t'(17)) begin
          term[i] <= 18'd0;
        end else begin
          term[i] <= {energy_m[i], 2'b00} >> distance[4:0];
        end
      end
    end

    logic [19:0] sum;
    exponent_t   sum_exp;

    always_ff @(posedge clk) begin
      logic [19:0] total;
      total = 20'd0;
      for (int i = 0; i < ROWS; i++) begin
        total = total + 20'(term[i]);
      end
      sum     <= total;
      sum_exp <= top_exp - exponent_t'(2);
    end

    always_ff @(posedge clk) begin
      logic [5:0] count;
      logic       load;
      load = 1'b0;
      for (int j = 0; j < ROWS; j++) begin
        load = load | at[AT_PREFIX + j];
      end
      count = leading_zeros({sum, 28'd0});
      if (!load) begin
        prefix_m <= prefix_m;
        prefix_e <= prefix_e;
      end else if (sum == 20'd0) begin
        prefix_m <= 16'd0;
        prefix_e <= exponent_t'(0);
      end else if (count < 6'd4) begin
        prefix_m <= 16'(sum >> (6'd4 - count));
        prefix_e <= sum_exp + exponent_t'(4) - exponent_t'(count);
      end else begin
        prefix_m <= 16'(sum << (count - 6'd4));
        prefix_e <= sum_exp + exponent_t'(4) - exponent_t'(count);
      end
    end

    // ========================================================================
    // Reciprocals
    // ========================================================================

    // prefix_m holds prefix j from cycle AT_PREFIX + j + 1
    logic [15:0] prefix_recip;

    // The rows take the unit two cycles after their power and the prefix sums
    // at the issue of their rotation, so that both fall within 8 cycles.
    logic [15:0] recip_in;

    always_comb begin
      recip_in = power_mant_e[1];
      for (int t = 0; t < ROTS; t++) begin
        if (at[AT_ROTATION + t]) begin
          recip_in = prefix_m;
        end
      end
    end

    qrd_recip u_recip (
      .clk       (clk),
      .in_mant   (recip_in),
      .out_recip (row_recip)
    );

    assign prefix_recip = row_recip;

    // ========================================================================
    // Exchanges
    // ========================================================================

    function automatic logic greater(input logic [15:0] a_mant, input exponent_t a_exp,
                                     input logic [15:0] b_mant, input exponent_t b_exp);
      if (a_mant == 16'd0) begin
        return 1'b0;
      end
      if (b_mant == 16'd0) begin
        return 1'b1;
      end
      if (a_exp != b_exp) begin
        return a_exp > b_exp;
      end
      return a_mant > b_mant;
    endfunction

    // Decided for row j in cycle AT_PREFIX + j, with prefix j - 1 in hand
    logic       swap_x;
    logic [1:0] pivot_x;
    logic [1:0] target_x;
    logic [1:0] pivot_now;

    always_ff @(posedge clk) begin
      for (int j = 0; j < ROWS; j++) begin
        if (at[AT_PREFIX + j]) begin
          logic swap;
          swap = (j > 0) && greater(energy_m[j], energy_e[j], prefix_m, prefix_e);
          swap_x    <= swap;
          pivot_x   <= swap ? 2'(j) : pivot_now;
          target_x  <= swap ? pivot_now : 2'(j);
          pivot_now <= (j == 0) ? 2'd0 : (swap ? 2'(j) : pivot_now);
        end
      end
    end

    // ========================================================================
    // Column outputs of the gather cycle
    // ========================================================================

    always_ff @(posedge clk) begin
      if (at[AT_GATHER]) begin
        out_pivot_re <= u_re_late[pivot_now];
        out_pivot_im <= u_im_late[pivot_now];
        out_energy   <= {prefix_e[ENERGY_EXP_W-1:0], prefix_m};
      end
    end

    // ========================================================================
    // Rotations, one a cycle
    // ========================================================================

    // ------------------------------------------------------------------------
    // Operands of the pivot and target rows
    // ------------------------------------------------------------------------

    logic [1:0] rotation_0;
    logic       issue_0;

    always_comb begin
      rotation_0 = 2'd0;
      issue_0    = 1'b0;
      for (int t = 0; t < ROTS; t++) begin
        if (at[AT_ROTATION + t]) begin
          rotation_0 = 2'(t);
          issue_0    = 1'b1;
        end
      end
    end

    // Stages counted from the issue cycle. Columns with fewer than three
    // rotations run both kappa products on one multiplier. With one rotation,
    // one two-product unit takes the numerator parts, the pivot weight and
    // the mu parts in turn, and the kappa multiplier also the first product.
    localparam bit KAPPA_SHARED = ROTS < 3;
    localparam bit SERIAL       = ROTS == 1;
    localparam int PIVOT_AT     = SERIAL ? 5 : 3;
    localparam int KAPPA_AT     = KAPPA_SHARED ? 9 : 8;
    localparam int TARGET_AT    = KAPPA_SHARED ? 12 : 11;
    localparam int STAGES       = TARGET_AT + 1;

    logic [1:0]          pivot_s [STAGES];
    logic [1:0]          target_s [STAGES];
    logic [1:0]          rotation_s [STAGES];
    logic                zero_s [STAGES];
    logic                swap_s [STAGES];
    logic                first_s [STAGES];
    mu_exp_t             mu_exp_s [STAGES];
    logic [15:0]         a_magnitude_m_s [STAGES];
    exponent_t           ratio_e_s [STAGES];
    logic [15:0]         pre_m_s [STAGES];
    exponent_t           pre_e_s [STAGES];

    always_ff @(posedge clk) begin
      pivot_s[1]         <= pivot_x;
      target_s[1]        <= target_x;
      rotation_s[1]      <= rotation_0;
      zero_s[1]          <= prefix_m == 16'd0;
      swap_s[1]          <= swap_x;
      first_s[1]         <= issue_0 && rotation_0 == 2'd0;
      mu_exp_s[1]        <= mu_exp_t'(-16 - 13) - mu_exp_t'(power_code_r[pivot_x])
                          + mu_exp_t'(shift[pivot_x]) - mu_exp_t'(shift[target_x]);
      a_magnitude_m_s[1] <= magnitude_m[pivot_x];
      ratio_e_s[1]       <= magnitude_exponent(power_code_r[pivot_x], shift[pivot_x]) - prefix_e;
      for (int s = 2; s < STAGES; s++) begin
        pivot_s[s]         <= pivot_s[s-1];
        target_s[s]        <= target_s[s-1];
        rotation_s[s]      <= rotation_s[s-1];
        zero_s[s]          <= zero_s[s-1];
        swap_s[s]          <= swap_s[s-1];
        first_s[s]         <= first_s[s-1];
        mu_exp_s[s]        <= mu_exp_s[s-1];
        a_magnitude_m_s[s] <= a_magnitude_m_s[s-1];
        ratio_e_s[s]       <= ratio_e_s[s-1];
      end
    end

    // The row reciprocals stay until cycle AT_RECIP + 8, so the pivot's is
    // read again at stage 3 rather than carried.
    logic [15:0] a_recip_3;

    assign a_recip_3 = recip[pivot_s[3]];

    // The reciprocal unit gives the newest row's value at its issue cycle,
    // one cycle before the row store has it.
    logic [15:0] pivot_recip_0;

    assign pivot_recip_0 = (32'(pivot_x) == 32'(rotation_0) + 1) ? row_recip : recip[pivot_x];

    // ------------------------------------------------------------------------
    // Pivot weight after the rotation, S / |a|^2
    // ------------------------------------------------------------------------

    logic signed [33:0] pivot_product;
    logic signed [33:0] first_product;
    logic [15:0]        target_m_3;
    exponent_t          target_e_3;
    exponent_t          pivot_e;

    always_ff @(posedge clk) begin
      pivot_e <= exponent_t'(-31) - ratio_e_s[PIVOT_AT - 1];
    end

    if (!SERIAL) begin : g_weight

      // Pivot weight at stage 0, first kappa product at stage 3
      logic [15:0]        weight_a;
      logic [15:0]        weight_b;
      logic signed [33:0] product;

      always_ff @(posedge clk) begin
        if (issue_0) begin
          weight_a <= prefix_m;
          weight_b <= pivot_recip_0;
        end else begin
          weight_a <= target_m_3;
          weight_b <= a_magnitude_m_s[3];
        end
      end

      qrd_mult #(.A_W(17), .B_W(17)) u_weight (
        .clk         (clk),
        .in_a        ($signed({1'b0, weight_a})),
        .in_b        ($signed({1'b0, weight_b})),
        .out_product (product)
      );

      assign pivot_product = product;
      assign first_product = product;

    end

    // Pivot weight of the rotation before, the input weight for the first
    logic [WEIGHT_W-1:0] first_w;
    logic [WEIGHT_W-1:0] own_w_3;
    logic [15:0]         pivot_w_m;
    exponent_t           pivot_w_e;
    logic [15:0]         before_w_m;
    exponent_t           before_w_e;

    assign first_w    = weight_late[COLUMN];
    assign own_w_3    = weight_late[COLUMN + 1 + 32'(rotation_s[3])];
    assign before_w_m = first_s[3] ? first_w[WEIGHT_MANT_W-1:0] : pivot_w_m;
    assign before_w_e = first_s[3] ? weight_exponent(first_w) : pivot_w_e;

    always_ff @(posedge clk) begin
      if (|at[AT_ROTATION + PIVOT_AT +: ROTS]) begin
        if (zero_s[PIVOT_AT]) begin
          pivot_w_m <= first_w[WEIGHT_MANT_W-1:0];
          pivot_w_e <= weight_exponent(first_w);
        end else if (pivot_product[31]) begin
          pivot_w_m <= pivot_product[31:16];
          pivot_w_e <= pivot_e + exponent_t'(16);
        end else begin
          pivot_w_m <= pivot_product[30:15];
          pivot_w_e <= pivot_e + exponent_t'(15);
        end
      end
    end

    // ------------------------------------------------------------------------
    // kappa = d_t |a|^2 / S
    // ------------------------------------------------------------------------

    assign target_m_3 = swap_s[3] ? before_w_m : own_w_3[WEIGHT_MANT_W-1:0];
    assign target_e_3 = swap_s[3] ? before_w_e : weight_exponent(own_w_3);

    exponent_t target_e_4;

    always_ff @(posedge clk) begin
      target_e_4 <= target_e_3;
      pre_m_s[4] <= swap_s[3] ? own_w_3[WEIGHT_MANT_W-1:0] : before_w_m;
      pre_e_s[4] <= swap_s[3] ? weight_exponent(own_w_3) : before_w_e;
      for (int s = 5; s < STAGES; s++) begin
        pre_m_s[s] <= pre_m_s[s-1];
        pre_e_s[s] <= pre_e_s[s-1];
      end
    end

    // The first product goes on unnormalized: its top 17 bits, with the
    // bit below a 16-bit mantissa cleared, are the mantissa times 1 or 2.
    logic [16:0] first_scaled_6;

    assign first_scaled_6 = {first_product[31:16], first_product[15] & ~first_product[31]};

    // Reciprocal of the prefix sum, out of the unit at stage 4
    logic [15:0] prefix_recip_5;
    logic [15:0] prefix_recip_6;
    exponent_t   first_e_5;
    exponent_t   kappa_e_s [STAGES];

    always_ff @(posedge clk) begin
      prefix_recip_5 <= prefix_recip;
      prefix_recip_6 <= prefix_recip_5;
      first_e_5      <= target_e_4 + ratio_e_s[4] - exponent_t'(16);
      kappa_e_s[6]   <= first_e_5;
      for (int s = 7; s < STAGES; s++) begin
        kappa_e_s[s] <= kappa_e_s[s-1];
      end
    end

    logic signed [34:0] kappa_product;
    logic signed [35:0] target_product;
    logic [17:0]        kappa_scaled;

    if (KAPPA_SHARED) begin : g_kappa_shared

      // Second kappa product at stage 6, target weight at stage 9, and the
      // first kappa product at stage 3 with one rotation
      logic [17:0]        kappa_a;
      logic [15:0]        kappa_b;
      logic signed [35:0] product;

      always_ff @(posedge clk) begin
        if (SERIAL && at[AT_ROTATION + 3]) begin
          kappa_a <= {2'b00, target_m_3};
          kappa_b <= a_magnitude_m_s[3];
        end else if (|at[AT_ROTATION + 6 +: ROTS]) begin
          kappa_a <= {1'b0, first_scaled_6};
          kappa_b <= prefix_recip_6;
        end else begin
          kappa_a <= kappa_scaled;
          kappa_b <= pre_m_s[KAPPA_AT];
        end
      end

      qrd_mult #(.A_W(19), .B_W(17)) u_kappa (
        .clk         (clk),
        .in_a        ($signed({1'b0, kappa_a})),
        .in_b        ($signed({1'b0, kappa_b})),
        .out_product (product)
      );

      assign kappa_product  = product[34:0];
      assign target_product = product;

      if (SERIAL) begin : g_first
        assign first_product = product[33:0];
      end

    end else begin : g_kappa_direct

      // Three rotations leave no cycle for a register ahead of the second
      // kappa product, so its operands, both straight from registers, pass
      // a multiplexer. The target weight follows at stage 8.
      logic [17:0]        kappa_a;
      logic [15:0]        kappa_b;
      logic               second;
      logic signed [35:0] product;

      assign second = |at[AT_ROTATION + 6 +: ROTS];

      always_ff @(posedge clk) begin
        kappa_a <= kappa_scaled;
        kappa_b <= pre_m_s[KAPPA_AT];
      end

      qrd_mult #(.A_W(19), .B_W(17)) u_kappa (
        .clk         (clk),
        .in_a        (second ? $signed({2'b00, first_scaled_6}) : $signed({1'b0, kappa_a})),
        .in_b        (second ? $signed({1'b0, prefix_recip_6}) : $signed({1'b0, kappa_b})),
        .out_product (product)
      );

      assign kappa_product  = product[34:0];
      assign target_product = product;

    end

    // kappa is the top 16 bits of the product with its leading one in bit
    // 30, 31 or 32, and exponent kappa_e + position - 15
    logic [32:0] kappa_raw;
    logic [15:0] kappa_m;
    exponent_t   kappa_e;

    assign kappa_raw = kappa_product[32:0];

    always_comb begin
      if (kappa_raw[32]) begin
        kappa_m      = kappa_raw[32:17];
        kappa_e      = kappa_e_s[KAPPA_AT] + exponent_t'(17);
        kappa_scaled = {kappa_raw[32:17], 2'b00};
      end else if (kappa_raw[31]) begin
        kappa_m      = kappa_raw[31:16];
        kappa_e      = kappa_e_s[KAPPA_AT] + exponent_t'(16);
        kappa_scaled = {1'b0, kappa_raw[31:16], 1'b0};
      end else begin
        kappa_m      = kappa_raw[30:15];
        kappa_e      = kappa_e_s[KAPPA_AT] + exponent_t'(15);
        kappa_scaled = {2'b00, kappa_raw[30:15]};
      end
    end

    // ------------------------------------------------------------------------
    // Target weight after the rotation, d_p kappa
    // ------------------------------------------------------------------------

    exponent_t target_e_s [STAGES];

    always_ff @(posedge clk) begin
      target_e_s[KAPPA_AT + 1] <= pre_e_s[KAPPA_AT] + kappa_e_s[KAPPA_AT] + exponent_t'(15);
      for (int s = KAPPA_AT + 2; s < STAGES; s++) begin
        target_e_s[s] <= target_e_s[s-1];
      end
    end

    // Record form of kappa: K = round(m / 2^7), kappa = K * 2^-(KE + 2)
    logic [KAPPA_MANT_W-1:0] kappa_mant_field;
    logic [KAPPA_EXP_W-1:0]  kappa_exp_field;

    always_comb begin
      logic [9:0] mant;
      exponent_t  field;
      mant  = 10'((17'(kappa_m) + 17'd64) >> 7);
      field = -(kappa_e + exponent_t'(7)) - exponent_t'(2);
      if (mant == 10'd512) begin
        mant  = 10'd256;
        field = field - exponent_t'(1);
      end
      if (zero_s[KAPPA_AT] || field > exponent_t'(31)) begin
        kappa_mant_field = '0;
        kappa_exp_field  = '0;
      end else if (field < exponent_t'(0)) begin
        kappa_mant_field = '1;
        kappa_exp_field  = '0;
      end else begin
        kappa_mant_field = mant[KAPPA_MANT_W-1:0];
        kappa_exp_field  = field[KAPPA_EXP_W-1:0];
      end
    end

    // The weight product has its leading one in bit 30 to 33, and the
    // value is its top 16 bits at exponent target_e + position - 15
    logic [33:0]         target_raw;
    exponent_t           target_e;
    logic [WEIGHT_W-1:0] target_w;

    assign target_raw = target_product[33:0];
    assign target_e   = target_e_s[TARGET_AT];

    always_comb begin
      if (target_raw[33]) begin
        target_w = pack_weight(target_raw[33:18], target_e + exponent_t'(18));
      end else if (target_raw[32]) begin
        target_w = pack_weight(target_raw[32:17], target_e + exponent_t'(17));
      end else if (target_raw[31]) begin
        target_w = pack_weight(target_raw[31:16], target_e + exponent_t'(16));
      end else begin
        target_w = pack_weight(target_raw[30:15], target_e + exponent_t'(15));
      end
    end

    always_ff @(posedge clk) begin
      if (at[AT_GATHER]) begin
        out_weight[COLUMN] <= pack_weight(pivot_w_m, pivot_w_e);
      end
    end

    // ------------------------------------------------------------------------
    // mu = b conj(a) / |a|^2
    // ------------------------------------------------------------------------

    // A product with an unsigned 16-bit value r is taken on the 16-bit signed
    // operands as x * r[14:0] + (-x) * (-2^15 r[15]).
    function automatic logic signed [15:0] low_part(input logic [15:0] value);
      return $signed({1'b0, value[14:0]});
    endfunction

    function automatic logic signed [15:0] high_part(input logic [15:0] value);
      return value[15] ? 16'sh8000 : 16'sh0000;
    endfunction

    // Shared shift of the column, the least fit over every part
    localparam exponent_t MU_SHIFT_MAX = exponent_t'(MU_SHIFT_MIN + (1 << MU_EXP_W) - 1);
    localparam int        MU_WAIT      = AT_ROUND - (AT_ROTATION + 6);

    function automatic exponent_t part_fit(input logic signed [34:0] part, input mu_exp_t exponent);
      logic [47:0] magnitude;
      exponent_t   length;
      magnitude = {13'd0, part ^ {35{part[34]}}};
      length    = exponent_t'(48) - exponent_t'(leading_zeros(magnitude));
      return exponent_t'(13) - exponent_t'(exponent) - length;
    endfunction

    exponent_t          mu_shift;
    logic signed [34:0] round_re;
    logic signed [34:0] round_im;
    mu_exp_t            round_e;

    if (SERIAL) begin : g_mu_serial

      // Numerator parts at stages 0 and 1, pivot weight at 2, mu parts at 3
      // and 4, so the raw mu parts come out at stages 6 and 7.
      logic signed [17:0] mu_a0;
      logic signed [17:0] mu_a1;
      logic signed [15:0] mu_b0;
      logic signed [15:0] mu_b1;
      logic signed [34:0] dot;

      always_ff @(posedge clk) begin
        if (issue_0) begin
          mu_a0 <= 18'(top_re[target_x]);
          mu_a1 <= 18'(top_im[target_x]);
          mu_b0 <= top_re[pivot_x];
          mu_b1 <= top_im[pivot_x];
        end else if (at[AT_ROTATION + 1]) begin
          mu_a0 <= 18'(top_im[target_x]);
          mu_a1 <= -18'(top_re[target_x]);
          mu_b0 <= top_re[pivot_x];
          mu_b1 <= top_im[pivot_x];
        end else if (at[AT_ROTATION + 2]) begin
          mu_a0 <= $signed({2'b00, prefix_m});
          mu_a1 <= -$signed({2'b00, prefix_m});
          mu_b0 <= low_part(recip[pivot_x]);
          mu_b1 <= high_part(recip[pivot_x]);
        end else begin
          mu_a0 <= 18'(dot >>> 15);
          mu_a1 <= -18'(dot >>> 15);
          mu_b0 <= low_part(a_recip_3);
          mu_b1 <= high_part(a_recip_3);
        end
      end

      qrd_dot2 #(.A_W(18), .B_W(16)) u_mu (
        .clk     (clk),
        .in_a0   (mu_a0),
        .in_b0   (mu_b0),
        .in_a1   (mu_a1),
        .in_b1   (mu_b1),
        .out_sum (dot)
      );

      assign pivot_product = dot[33:0];

      logic               second;
      logic signed [34:0] mu_raw;
      mu_exp_t            mu_exp;

      assign second = at[AT_ROTATION + 7];
      assign mu_raw = (second ? zero_s[7] : zero_s[6]) ? '0 : dot[34:0];
      assign mu_exp = second ? mu_exp_s[7] : mu_exp_s[6];

      always_ff @(posedge clk) begin
        if (at[AT_ROTATION + 6] || second) begin
          exponent_t shift_now;
          shift_now = second ? mu_shift : MU_SHIFT_MAX;
          if (mu_raw != 0 && part_fit(mu_raw, mu_exp) < shift_now) begin
            shift_now = part_fit(mu_raw, mu_exp);
          end
          if (second && shift_now < exponent_t'(MU_SHIFT_MIN)) begin
            shift_now = exponent_t'(MU_SHIFT_MIN);
          end
          mu_shift <= shift_now;
        end
      end

      // Raw parts wait for the fit of the second
      logic signed [34:0] mu_wait [MU_WAIT];

      always_ff @(posedge clk) begin
        mu_wait[0] <= mu_raw;
        for (int s = 1; s < MU_WAIT; s++) begin
          mu_wait[s] <= mu_wait[s-1];
        end
      end

      // Both parts are rounded on the in-phase lane, one cycle apart
      assign round_re = mu_wait[MU_WAIT-1];
      assign round_im = '0;
      assign round_e  = at[AT_ROUND] ? mu_exp_s[AT_ROUND - AT_ROTATION] : mu_exp_s[AT_ROUND - AT_ROTATION + 1];

    end else if (ROTS == 2) begin : g_mu_pair

      // Numerator parts at stages 0 to 3, in the order re and im of the
      // first rotation, then of the second. The mu parts follow at stages 4
      // to 7 with the numerator held one cycle, and come out at 7 to 10.
      logic signed [17:0] mu_a0;
      logic signed [17:0] mu_a1;
      logic signed [15:0] mu_b0;
      logic signed [15:0] mu_b1;
      logic signed [34:0] dot;
      logic signed [17:0] numerator;
      logic               numerator_turn;
      logic               quadrature;
      logic [1:0]         a_row;
      logic [1:0]         b_row;
      logic [1:0]         recip_row;

      always_comb begin
        numerator_turn = |at[AT_ROTATION +: 4];
        quadrature     = at[AT_ROTATION + 1] || at[AT_ROTATION + 3];
        a_row          = pivot_x;
        b_row          = target_x;
        if (at[AT_ROTATION + 1] || at[AT_ROTATION + 2]) begin
          a_row = pivot_s[1];
          b_row = target_s[1];
        end else if (at[AT_ROTATION + 3]) begin
          a_row = pivot_s[2];
          b_row = target_s[2];
        end
        recip_row = pivot_s[6];
        if (at[AT_ROTATION + 4]) begin
          recip_row = pivot_s[4];
        end else if (at[AT_ROTATION + 5] || at[AT_ROTATION + 6]) begin
          recip_row = pivot_s[5];
        end
      end

      always_ff @(posedge clk) begin
        numerator <= 18'(dot >>> 15);
        if (numerator_turn) begin
          mu_a0 <= quadrature ? 18'(top_im[b_row]) : 18'(top_re[b_row]);
          mu_a1 <= quadrature ? -18'(top_re[b_row]) : 18'(top_im[b_row]);
          mu_b0 <= top_re[a_row];
          mu_b1 <= top_im[a_row];
        end else begin
          mu_a0 <= numerator;
          mu_a1 <= -numerator;
          mu_b0 <= low_part(recip[recip_row]);
          mu_b1 <= high_part(recip[recip_row]);
        end
      end

      qrd_dot2 #(.A_W(18), .B_W(16)) u_mu (
        .clk     (clk),
        .in_a0   (mu_a0),
        .in_b0   (mu_b0),
        .in_a1   (mu_a1),
        .in_b1   (mu_b1),
        .out_sum (dot)
      );

      // Stage of the rotation whose part comes out
      logic               first_part;
      logic               last_part;
      logic               part_zero;
      mu_exp_t            part_exp;
      logic signed [34:0] mu_raw;

      always_comb begin
        first_part = at[AT_ROTATION + 7];
        last_part  = at[AT_ROTATION + 10];
        part_zero  = zero_s[8];
        part_exp   = mu_exp_s[8];
        if (first_part) begin
          part_zero = zero_s[7];
          part_exp  = mu_exp_s[7];
        end else if (last_part) begin
          part_zero = zero_s[9];
          part_exp  = mu_exp_s[9];
        end
      end

      assign mu_raw = part_zero ? '0 : dot[34:0];

      always_ff @(posedge clk) begin
        if (|at[AT_ROTATION + 7 +: 4]) begin
          exponent_t shift_now;
          shift_now = first_part ? MU_SHIFT_MAX : mu_shift;
          if (mu_raw != 0 && part_fit(mu_raw, part_exp) < shift_now) begin
            shift_now = part_fit(mu_raw, part_exp);
          end
          if (last_part && shift_now < exponent_t'(MU_SHIFT_MIN)) begin
            shift_now = exponent_t'(MU_SHIFT_MIN);
          end
          mu_shift <= shift_now;
        end
      end

      // Raw parts wait for the fit of the last
      logic signed [34:0] mu_wait [4];

      always_ff @(posedge clk) begin
        mu_wait[0] <= mu_raw;
        for (int s = 1; s < 4; s++) begin
          mu_wait[s] <= mu_wait[s-1];
        end
      end

      assign round_re = at[AT_ROUND] ? mu_wait[3] : mu_wait[2];
      assign round_im = at[AT_ROUND] ? mu_wait[2] : mu_wait[1];
      assign round_e  = mu_exp_s[AT_ROUND - AT_ROTATION];

    end else begin : g_mu_parallel

      // Each part's unit takes the numerator at stage 0 and the product
      // with the pivot reciprocal at stage 3.
      logic signed [17:0] mu_a0_re;
      logic signed [17:0] mu_a0_im;
      logic signed [17:0] mu_a1_re;
      logic signed [17:0] mu_a1_im;
      logic signed [15:0] mu_b0;
      logic signed [15:0] mu_b1;
      logic signed [34:0] dot_re;
      logic signed [34:0] dot_im;

      always_ff @(posedge clk) begin
        if (issue_0) begin
          mu_a0_re <= 18'(top_re[target_x]);
          mu_a1_re <= 18'(top_im[target_x]);
          mu_a0_im <= 18'(top_im[target_x]);
          mu_a1_im <= -18'(top_re[target_x]);
          mu_b0    <= top_re[pivot_x];
          mu_b1    <= top_im[pivot_x];
        end else begin
          mu_a0_re <= 18'(dot_re >>> 15);
          mu_a1_re <= -18'(dot_re >>> 15);
          mu_a0_im <= 18'(dot_im >>> 15);
          mu_a1_im <= -18'(dot_im >>> 15);
          mu_b0    <= low_part(a_recip_3);
          mu_b1    <= high_part(a_recip_3);
        end
      end

      qrd_dot2 #(.A_W(18), .B_W(16)) u_mu_re (
        .clk     (clk),
        .in_a0   (mu_a0_re),
        .in_b0   (mu_b0),
        .in_a1   (mu_a1_re),
        .in_b1   (mu_b1),
        .out_sum (dot_re)
      );

      qrd_dot2 #(.A_W(18), .B_W(16)) u_mu_im (
        .clk     (clk),
        .in_a0   (mu_a0_im),
        .in_b0   (mu_b0),
        .in_a1   (mu_a1_im),
        .in_b1   (mu_b1),
        .out_sum (dot_im)
      );

      logic signed [34:0] mu_raw_re;
      logic signed [34:0] mu_raw_im;

      assign mu_raw_re = zero_s[6] ? '0 : dot_re[34:0];
      assign mu_raw_im = zero_s[6] ? '0 : dot_im[34:0];

      always_ff @(posedge clk) begin
        for (int t = 0; t < ROTS; t++) begin
          if (at[AT_ROTATION + 6 + t]) begin
            exponent_t shift_now;
            shift_now = (t == 0) ? MU_SHIFT_MAX : mu_shift;
            if (mu_raw_re != 0 && part_fit(mu_raw_re, mu_exp_s[6]) < shift_now) begin
              shift_now = part_fit(mu_raw_re, mu_exp_s[6]);
            end
            if (mu_raw_im != 0 && part_fit(mu_raw_im, mu_exp_s[6]) < shift_now) begin
              shift_now = part_fit(mu_raw_im, mu_exp_s[6]);
            end
            if (t == ROTS - 1 && shift_now < exponent_t'(MU_SHIFT_MIN)) begin
              shift_now = exponent_t'(MU_SHIFT_MIN);
            end
            mu_shift <= shift_now;
          end
        end
      end

      // Raw values wait for the last rotation's fit
      logic signed [34:0] mu_wait_re [MU_WAIT];
      logic signed [34:0] mu_wait_im [MU_WAIT];
      mu_exp_t            mu_wait_e [MU_WAIT];

      always_ff @(posedge clk) begin
        mu_wait_re[0] <= mu_raw_re;
        mu_wait_im[0] <= mu_raw_im;
        mu_wait_e[0]  <= mu_exp_s[6];
        for (int s = 1; s < MU_WAIT; s++) begin
          mu_wait_re[s] <= mu_wait_re[s-1];
          mu_wait_im[s] <= mu_wait_im[s-1];
          mu_wait_e[s]  <= mu_wait_e[s-1];
        end
      end

      assign round_re = mu_wait_re[MU_WAIT-1];
      assign round_im = mu_wait_im[MU_WAIT-1];
      assign round_e  = mu_wait_e[MU_WAIT-1];

    end

    // Round at the shared shift: the shift with one bit kept below the
    // point, then the rounding add and saturation. A left shift keeps a zero
    // below the point, so the add changes nothing.
    exponent_t          mu_amount;
    logic signed [37:0] mu_partial_re;
    logic signed [37:0] mu_partial_im;

    assign mu_amount = -(exponent_t'(round_e) + mu_shift);

    always_ff @(posedge clk) begin
      if (mu_amount <= 0) begin
        mu_partial_re <= 38'(round_re) <<< (exponent_t'(1) - mu_amount);
        mu_partial_im <= 38'(round_im) <<< (exponent_t'(1) - mu_amount);
      end else begin
        mu_partial_re <= 38'(round_re) >>> (mu_amount - exponent_t'(1));
        mu_partial_im <= 38'(round_im) >>> (mu_amount - exponent_t'(1));
      end
    end

    function automatic logic signed [MU_W-1:0] round_mu(input logic signed [37:0] partial);
      logic signed [37:0] rounded;
      rounded = (partial + 38'sd1) >>> 1;
      if (rounded > 38'sd8191) begin
        return MU_W'(8191);
      end
      if (rounded < -38'sd8192) begin
        return MU_W'(-8192);
      end
      return rounded[MU_W-1:0];
    endfunction

    logic signed [MU_W-1:0] mu_re_field;
    logic signed [MU_W-1:0] mu_im_field;

    assign mu_re_field = round_mu(mu_partial_re);
    assign mu_im_field = round_mu(mu_partial_im);

    always_ff @(posedge clk) begin
      if (at[AT_ROUND]) begin
        out_mu_exp <= MU_EXP_W'(mu_shift - exponent_t'(MU_SHIFT_MIN));
      end
    end

    // ------------------------------------------------------------------------
    // Record fields and target weights
    // ------------------------------------------------------------------------

    for (genvar t = 0; t < ROTS; t++) begin : g_out
      always_ff @(posedge clk) begin
        if (at[AT_ROUND + 1 + t]) begin
          out_mu_re[t]      <= mu_re_field;
        end
        if (at[AT_ROUND + 1 + t] && !SERIAL) begin
          out_mu_im[t]      <= mu_im_field;
        end
        if (at[AT_ROUND + 2] && SERIAL) begin
          out_mu_im[t]      <= mu_re_field;
        end
        if (at[AT_ROTATION + KAPPA_AT + t]) begin
          out_swap[t]       <= swap_s[KAPPA_AT];
          out_kappa_mant[t] <= kappa_mant_field;
          out_kappa_exp[t]  <= kappa_exp_field;
        end
        // A rotation without energy keeps the target's weight
        if (at[AT_GATHER]) begin
          out_weight[COLUMN + 1 + t] <= weight_late[COLUMN + 1 + t];
        end
        if (at[AT_ROTATION + TARGET_AT + t] && !zero_s[TARGET_AT]) begin
          out_weight[COLUMN + 1 + t] <= target_w;
        end
      end
    end

    for (genvar t = ROTS; t < 3; t++) begin : g_unused
      assign out_swap[t]       = 1'b0;
      assign out_mu_re[t]      = '0;
      assign out_mu_im[t]      = '0;
      assign out_kappa_mant[t] = '0;
      assign out_kappa_exp[t]  = '0;
    end

    // Rows above the column pass their weights
    for (genvar i = 0; i < COLUMN; i++) begin : g_passed
      always_ff @(posedge clk) begin
        if (at[AT_GATHER]) begin
          out_weight[i] <= weight_late[i];
        end
      end
    end

  end

endmodule
