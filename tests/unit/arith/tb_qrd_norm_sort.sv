// ============================================================================
// tb_qrd_norm_sort.sv
// Column norm and sort unit against model vectors
// ============================================================================

module tb_qrd_norm_sort;
  import qrd_arith_pkg::*;

  localparam int DEPTH   = 1024;
  localparam int SPACING = 8;

  logic [1039:0] vectors [DEPTH];
  logic          clk = 1'b0;
  logic          rst = 1'b1;
  int            count;
  int            errors;
  int            received;
  int            cycle;
  int            sent_cycle [DEPTH];
  string         path;

  logic                      in_valid;
  logic signed [15:0]        in_re [16];
  logic signed [15:0]        in_im [16];
  logic                      out_valid;
  logic signed [LANE_W-1:0]  out_re [16];
  logic signed [LANE_W-1:0]  out_im [16];
  logic        [ORDER_W-1:0] out_order;

  qrd_norm_sort dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_order (out_order)
  );

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs checked in arrival order, one matrix per valid
  always @(posedge clk) begin
    #0.5;
    if (!rst && out_valid) begin
      logic [1039:0] expect_word;
      logic          bad;
      expect_word = vectors[received];
      bad = out_order !== expect_word[1028:1024] || cycle - sent_cycle[received] != NORM_SORT_LAT;
      for (int i = 0; i < 16; i++) begin
        if (out_re[i] !== LANE_W'($signed(expect_word[512 + 32*i +: 16]))) begin
          bad = 1'b1;
        end
        if (out_im[i] !== LANE_W'($signed(expect_word[512 + 32*i + 16 +: 16]))) begin
          bad = 1'b1;
        end
      end
      if (bad) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch at matrix %0d: order %0d", received, out_order);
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
      path = "tests/cases/unit/arith/norm_sort.hex";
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
    for (int i = 0; i < 16; i++) begin
      in_re[i] = '0;
      in_im[i] = '0;
    end
    repeat (3) @(posedge clk);
    rst = 1'b0;

    for (int m = 0; m < count; m++) begin
      in_valid = 1'b1;
      sent_cycle[m] = cycle;
      for (int i = 0; i < 16; i++) begin
        in_re[i] = vectors[m][32*i +: 16];
        in_im[i] = vectors[m][32*i + 16 +: 16];
      end
      @(posedge clk);
      in_valid = 1'b0;
      for (int gap = 1; gap < SPACING; gap++) begin
        for (int i = 0; i < 16; i++) begin
          in_re[i] = ~in_re[i];
          in_im[i] = in_im[i] ^ 16'(gap << 9);
        end
        @(posedge clk);
      end
    end
    repeat (NORM_SORT_LAT + 2) @(posedge clk);

    if (errors != 0 || received != count) begin
      $fatal(1, "FAIL qrd_norm_sort: %0d mismatches, %0d of %0d matrices", errors, received, count);
    end
    $display("PASS qrd_norm_sort: %0d matrices", count);
    $finish;
  end

endmodule
