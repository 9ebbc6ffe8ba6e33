// ============================================================================
// tb_qrd_scale_out.sv
// Output scaling unit against model vectors
// ============================================================================

module tb_qrd_scale_out;
  import qrd_arith_pkg::*;

  localparam int DEPTH = 8192;

  logic [127:0] vectors [DEPTH];
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  int           count;
  int           errors;
  int           seen;
  string        path;

  logic                       in_valid;
  logic signed [G_MANT_W-1:0] g_re;
  logic signed [G_MANT_W-1:0] g_im;
  logic        [G_EXP_W-1:0]  g_exp;
  logic signed [LANE_W-1:0]   x_re;
  logic signed [LANE_W-1:0]   x_im;
  logic                       out_valid;
  logic signed [OUT_W-1:0]    out_re;
  logic signed [OUT_W-1:0]    out_im;

  qrd_scale_out dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_g_re   (g_re),
    .in_g_im   (g_im),
    .in_g_exp  (g_exp),
    .in_re     (x_re),
    .in_im     (x_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #1 clk = ~clk;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit/arith/scale_out.hex";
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
    seen = 0;
    in_valid = 1'b0;
    {g_re, g_im, g_exp, x_re, x_im} = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < count + SCALE_OUT_LAT; cycle++) begin
      in_valid = cycle < count;
      if (cycle < count) begin
        g_re  = vectors[cycle][10:0];
        g_im  = vectors[cycle][21:11];
        g_exp = vectors[cycle][25:22];
        x_re  = vectors[cycle][47:26];
        x_im  = vectors[cycle][69:48];
      end
      @(posedge clk);
      #0.5;
      if (cycle + 1 - SCALE_OUT_LAT >= 0 && cycle + 1 - SCALE_OUT_LAT < count) begin
        logic [127:0] expect_word;
        expect_word = vectors[cycle + 1 - SCALE_OUT_LAT];
        seen++;
        if (!out_valid || out_re !== expect_word[85:70] || out_im !== expect_word[101:86]) begin
          errors++;
          if (errors < 10) begin
            $display("mismatch at vector %0d: got %0d %0d valid %0b", cycle + 1 - SCALE_OUT_LAT,
                     out_re, out_im, out_valid);
          end
        end
      end
    end

    @(posedge clk);
    #0.5;
    if (out_valid) begin
      errors++;
      $display("valid after the last vector");
    end
    if (errors != 0 || seen != count) begin
      $fatal(1, "FAIL qrd_scale_out: %0d mismatches in %0d vectors", errors, count);
    end
    $display("PASS qrd_scale_out: %0d vectors", count);
    $finish;
  end

endmodule
