// ============================================================================
// tb_qrd_row_scale.sv
// Row scale unit against model vectors
// ============================================================================

module tb_qrd_row_scale;
  import qrd_arith_pkg::*;

  localparam int DEPTH = 4096;

  logic [159:0] vectors [DEPTH];
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  int           count;
  int           errors;
  int           received;
  int           sent_cycle [DEPTH];
  int           cycle;
  string        path;

  logic                       in_valid;
  logic        [WEIGHT_W-1:0] weight;
  logic        [ENERGY_W-1:0] energy;
  logic signed [LANE_W-1:0]   pivot_re;
  logic signed [LANE_W-1:0]   pivot_im;
  logic                       out_valid;
  logic signed [G_MANT_W-1:0] g_re;
  logic signed [G_MANT_W-1:0] g_im;
  logic        [G_EXP_W-1:0]  g_exp;
  logic        [OUT_W-1:0]    diag;

  qrd_row_scale dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_weight   (weight),
    .in_energy   (energy),
    .in_pivot_re (pivot_re),
    .in_pivot_im (pivot_im),
    .out_valid   (out_valid),
    .out_g_re    (g_re),
    .out_g_im    (g_im),
    .out_g_exp   (g_exp),
    .out_diag    (diag)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    #0.5;
    if (!rst && out_valid) begin
      logic [159:0] expect_word;
      expect_word = vectors[received];
      if (g_re !== expect_word[98:88] || g_im !== expect_word[109:99] || g_exp !== expect_word[113:110]
          || diag !== expect_word[129:114] || cycle - sent_cycle[received] != ROW_SCALE_LAT) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch at vector %0d: got g %0d %0d exp %0d diag %0d after %0d cycles", received,
                   g_re, g_im, g_exp, diag, cycle - sent_cycle[received]);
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
      path = "tests/cases/unit/arith/row_scale.hex";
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
    {weight, energy, pivot_re, pivot_im} = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;

    for (int i = 0; i < count; i++) begin
      in_valid = 1'b1;
      weight   = vectors[i][19:0];
      energy   = vectors[i][43:20];
      pivot_re = vectors[i][65:44];
      pivot_im = vectors[i][87:66];
      sent_cycle[i] = cycle;
      @(posedge clk);
    end
    in_valid = 1'b0;
    repeat (ROW_SCALE_LAT + 4) @(posedge clk);

    if (errors != 0 || received != count) begin
      $fatal(1, "FAIL qrd_row_scale: %0d mismatches, %0d of %0d vectors", errors, received, count);
    end
    $display("PASS qrd_row_scale: %0d vectors", count);
    $finish;
  end

endmodule
