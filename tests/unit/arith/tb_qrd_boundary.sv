// ============================================================================
// tb_qrd_boundary.sv
// Boundary unit of one column against model vectors
// ============================================================================

module tb_qrd_boundary #(
  parameter int COLUMN = 0
);
  import qrd_arith_pkg::*;

  localparam int DEPTH   = 1024;
  localparam int LATENCY = (COLUMN == 3) ? BOUNDARY_LAST_LAT : BOUNDARY_LAT;

  logic [607:0] vectors [DEPTH];
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  int           count;
  int           errors;
  int           received;
  int           cycle;
  int           sent_cycle [DEPTH];
  string        path;

  logic                           in_valid;
  logic signed [LANE_W-1:0]       in_re [4];
  logic signed [LANE_W-1:0]       in_im [4];
  logic        [WEIGHT_W-1:0]     in_weight [4];
  logic                           out_valid;
  logic                           out_swap [3];
  logic signed [MU_W-1:0]         out_mu_re [3];
  logic signed [MU_W-1:0]         out_mu_im [3];
  logic        [MU_EXP_W-1:0]     out_mu_exp;
  logic        [KAPPA_MANT_W-1:0] out_kappa_mant [3];
  logic        [KAPPA_EXP_W-1:0]  out_kappa_exp [3];
  logic        [WEIGHT_W-1:0]     out_weight [4];
  logic signed [LANE_W-1:0]       out_pivot_re;
  logic signed [LANE_W-1:0]       out_pivot_im;
  logic        [ENERGY_W-1:0]     out_energy;

  qrd_boundary #(.COLUMN(COLUMN)) dut (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_re          (in_re),
    .in_im          (in_im),
    .in_weight      (in_weight),
    .out_valid      (out_valid),
    .out_swap       (out_swap),
    .out_mu_re      (out_mu_re),
    .out_mu_im      (out_mu_im),
    .out_mu_exp     (out_mu_exp),
    .out_kappa_mant (out_kappa_mant),
    .out_kappa_exp  (out_kappa_exp),
    .out_weight     (out_weight),
    .out_pivot_re   (out_pivot_re),
    .out_pivot_im   (out_pivot_im),
    .out_energy     (out_energy)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    #0.5;
    if (!rst && out_valid) begin
      logic [607:0] word;
      logic         bad;
      word = vectors[received];
      bad = cycle - sent_cycle[received] != LATENCY;
      for (int t = 0; t < 3; t++) begin
        if (out_swap[t] !== word[256 + 43*t]
            || out_mu_re[t] !== word[257 + 43*t +: 14]
            || out_mu_im[t] !== word[271 + 43*t +: 14]
            || out_kappa_mant[t] !== word[285 + 43*t +: 9]
            || out_kappa_exp[t] !== word[294 + 43*t +: 5]) begin
          bad = 1'b1;
          if (errors < 4) begin
            $display("rotation %0d: swap %0d mu %0d %0d kappa %0d %0d, expected %0d %0d %0d %0d %0d", t,
                     out_swap[t], out_mu_re[t], out_mu_im[t], out_kappa_mant[t], out_kappa_exp[t],
                     word[256 + 43*t], $signed(word[257 + 43*t +: 14]), $signed(word[271 + 43*t +: 14]),
                     word[285 + 43*t +: 9], word[294 + 43*t +: 5]);
          end
        end
      end
      if (out_mu_exp !== word[385 +: 5]) begin
        bad = 1'b1;
        if (errors < 4) begin
          $display("mu exponent %0d, expected %0d", out_mu_exp, word[385 +: 5]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (out_weight[i] !== word[390 + 20*i +: 20]) begin
          bad = 1'b1;
          if (errors < 4) begin
            $display("weight %0d: %h, expected %h", i, out_weight[i], word[390 + 20*i +: 20]);
          end
        end
      end
      if (out_pivot_re !== word[470 +: 22] || out_pivot_im !== word[492 +: 22] || out_energy !== word[514 +: 24]) begin
        bad = 1'b1;
        if (errors < 4) begin
          $display("pivot %0d %0d energy %h, expected %0d %0d %h", out_pivot_re, out_pivot_im, out_energy,
                   $signed(word[470 +: 22]), $signed(word[492 +: 22]), word[514 +: 24]);
        end
      end
      if (bad) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch at column job %0d after %0d cycles", received, cycle - sent_cycle[received]);
        end
      end
      received++;
    end
  end

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = $sformatf("tests/cases/unit/arith/boundary_%0d.hex", COLUMN);
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    cycle = 0;
    errors = 0;
    received = 0;
    in_valid = 1'b0;
    for (int i = 0; i < 4; i++) begin
      in_re[i] = '0;
      in_im[i] = '0;
      in_weight[i] = '0;
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // Jobs 8 cycles apart, with every eighth gap longer, and inputs
    // scrambled between jobs
    for (int j = 0; j < count; j++) begin
      in_valid = 1'b1;
      sent_cycle[j] = cycle;
      for (int i = 0; i < 4; i++) begin
        in_re[i]     = vectors[j][64*i +: 22];
        in_im[i]     = vectors[j][64*i + 22 +: 22];
        in_weight[i] = vectors[j][64*i + 44 +: 20];
      end
      @(posedge clk);
      in_valid = 1'b0;
      for (int gap = 1; gap < 8 + ((j % 8 == 7) ? j % 5 : 0); gap++) begin
        for (int i = 0; i < 4; i++) begin
          in_re[i]     = ~in_re[i] ^ (LANE_W'(1) << (LANE_W - 1 - gap));
          in_im[i]     = in_im[i] ^ LANE_W'(gap);
          in_weight[i] = ~in_weight[i];
        end
        @(posedge clk);
      end
    end
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (errors != 0 || received != count) begin
      $fatal(1, "FAIL qrd_boundary: column %0d, %0d mismatches, %0d of %0d jobs", COLUMN, errors, received, count);
    end
    $display("PASS qrd_boundary: column %0d, %0d jobs", COLUMN, count);
    $finish;
  end

endmodule
