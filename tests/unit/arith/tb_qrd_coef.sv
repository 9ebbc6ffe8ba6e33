// ============================================================================
// tb_qrd_coef.sv
// Coefficient unit against model vectors
// ============================================================================

module tb_qrd_coef;
  import qrd_arith_pkg::*;

  localparam int DEPTH = 8192;
  localparam int LAT   = (COEF1_LAT > COEF2_LAT) ? COEF1_LAT : COEF2_LAT;

  logic [159:0] vectors [DEPTH];
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  int           count;
  int           errors;
  string        path;

  logic signed [MU_W-1:0]         mu_re;
  logic signed [MU_W-1:0]         mu_im;
  logic        [MU_EXP_W-1:0]     mu_exp;
  logic        [KAPPA_MANT_W-1:0] kappa_mant;
  logic        [KAPPA_EXP_W-1:0]  kappa_exp;
  logic signed [COEF_W-1:0]       coef1_re;
  logic signed [COEF_W-1:0]       coef1_im;
  logic signed [COEF_W-1:0]       coef2_re;
  logic signed [COEF_W-1:0]       coef2_im;

  qrd_coef dut (
    .clk           (clk),
    .rst           (rst),
    .in_mu_re      (mu_re),
    .in_mu_im      (mu_im),
    .in_mu_exp     (mu_exp),
    .in_kappa_mant (kappa_mant),
    .in_kappa_exp  (kappa_exp),
    .out_coef1_re  (coef1_re),
    .out_coef1_im  (coef1_im),
    .out_coef2_re  (coef2_re),
    .out_coef2_im  (coef2_im)
  );

  always #1 clk = ~clk;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit/arith/coef.hex";
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < DEPTH && vectors[count] != '1) begin
      count++;
    end
    if (count == 0) begin
      $fatal(1, "no vectors read from %s", path);
    end

    errors = 0;
    mu_re = '0;
    mu_im = '0;
    mu_exp = '0;
    kappa_mant = '0;
    kappa_exp = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < count + LAT; cycle++) begin
      if (cycle < count) begin
        mu_re      = vectors[cycle][13:0];
        mu_im      = vectors[cycle][27:14];
        mu_exp     = vectors[cycle][32:28];
        kappa_mant = vectors[cycle][41:33];
        kappa_exp  = vectors[cycle][46:42];
      end
      @(posedge clk);
      #0.5;
      if (cycle + 1 - COEF1_LAT >= 0 && cycle + 1 - COEF1_LAT < count) begin
        logic [159:0] expect_word;
        expect_word = vectors[cycle + 1 - COEF1_LAT];
        if (coef1_re !== expect_word[81:64] || coef1_im !== expect_word[99:82]) begin
          errors++;
          if (errors < 10) begin
            $display("coef1 mismatch at vector %0d: got %0d %0d", cycle + 1 - COEF1_LAT, coef1_re, coef1_im);
          end
        end
      end
      if (cycle + 1 - COEF2_LAT >= 0 && cycle + 1 - COEF2_LAT < count) begin
        logic [159:0] expect_word;
        expect_word = vectors[cycle + 1 - COEF2_LAT];
        if (coef2_re !== expect_word[117:100] || coef2_im !== expect_word[135:118]) begin
          errors++;
          if (errors < 10) begin
            $display("coef2 mismatch at vector %0d: got %0d %0d", cycle + 1 - COEF2_LAT, coef2_re, coef2_im);
          end
        end
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL qrd_coef: %0d mismatches in %0d vectors", errors, count);
    end
    $display("PASS qrd_coef: %0d vectors", count);
    $finish;
  end

endmodule
