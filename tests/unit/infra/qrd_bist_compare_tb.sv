// ============================================================================
// qrd_bist_compare_tb.sv
// Unit testbench of the self-test compare with six macros
// ============================================================================

`timescale 1ns/1ps

module qrd_bist_compare_tb;

  localparam int MACROS = 6;
  localparam int WORDS  = 256;

  logic                     clk          = 1'b0;
  logic                     rst          = 1'b1;
  logic                     bist_mode    = 1'b0;
  logic                     bist_clear   = 1'b0;
  logic                     bist_valid   = 1'b0;
  logic                     bist_write   = 1'b0;
  logic [7:0]               bist_addr    = '0;
  logic [1:0]               bist_pattern = '0;

  logic                     collar_ce;
  logic                     collar_we;
  logic [7:0]               collar_addr;
  logic [127:0]             collar_wdata;
  logic [MACROS-1:0][127:0] capture;
  logic [MACROS-1:0][127:0] rd_data;
  logic [MACROS-1:0]        fail;

  int                       operations = 0;
  int                       errors     = 0;

  always #0.5 clk = ~clk;

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

  qrd_bist_compare #(.MACROS(MACROS)) u_dut (
    .clk          (clk),
    .rst          (rst),
    .bist_mode    (bist_mode),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .collar_ce    (collar_ce),
    .collar_we    (collar_we),
    .collar_addr  (collar_addr),
    .collar_wdata (collar_wdata),
    .capture      (capture),
    .fail         (fail)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    qrd_sram u_sram (
      .clk        (clk),
      .rst        (rst),
      .bist_mode  (bist_mode),
      .access_hold (1'b0),
      .func_ce    (1'b0),
      .func_we    (1'b0),
      .func_addr  (8'h00),
      .func_wdata ('0),
      .bist_ce    (collar_ce),
      .bist_we    (collar_we),
      .bist_addr  (collar_addr),
      .bist_wdata (collar_wdata),
      .rd_data    (rd_data[m]),
      .capture    (capture[m])
    );
  end

  task automatic operate(input logic write, input int address, input logic inverted);
    @(negedge clk);
    bist_valid = 1'b1;
    bist_write = write;
    bist_addr = 8'(address);
    bist_pattern[1] = inverted;
    operations++;
  endtask

  task automatic settle();
    @(negedge clk);
    bist_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  // March C- over one background: up w0; up r0 w1; up r1 w0; down r0 w1;
  // down r1 w0; either r0
  task automatic march(input logic background);
    bist_pattern[0] = background;
    for (int a = 0; a < WORDS; a++) begin
      operate(1'b1, a, 1'b0);
    end
    for (int a = 0; a < WORDS; a++) begin
      operate(1'b0, a, 1'b0);
      operate(1'b1, a, 1'b1);
    end
    for (int a = 0; a < WORDS; a++) begin
      operate(1'b0, a, 1'b1);
      operate(1'b1, a, 1'b0);
    end
    for (int a = WORDS - 1; a >= 0; a--) begin
      operate(1'b0, a, 1'b0);
      operate(1'b1, a, 1'b1);
    end
    for (int a = WORDS - 1; a >= 0; a--) begin
      operate(1'b0, a, 1'b1);
      operate(1'b1, a, 1'b0);
    end
    for (int a = 0; a < WORDS; a++) begin
      operate(1'b0, a, 1'b0);
    end
    settle();
  endtask

  task automatic clear_flags();
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
  endtask

  task automatic expect_fail(input logic [MACROS-1:0] value, input string label);
    if (fail !== value) begin
      $error("%s: fail %b expected %b", label, fail, value);
      errors++;
    end
  endtask

  task automatic inject(input int macro, input int bit_index, input logic value);
    qrd_fault_pkg::fault_path = $sformatf("qrd_bist_compare_tb.g_macro[%0d].u_sram.u_macro", macro);
    qrd_fault_pkg::fault_bit = bit_index;
    qrd_fault_pkg::fault_value = value;
    qrd_fault_pkg::fault_enable = 1'b1;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    bist_mode = 1'b1;
    @(negedge clk);

    // Healthy macros, both backgrounds
    march(1'b0);
    march(1'b1);
    expect_fail('0, "no fault");

    // The checkerboard has bit j equal to j mod 2
    for (int m = 0; m < MACROS; m++) begin
      if (capture[m] !== {64{2'b10}}) begin
        $error("macro %0d holds %h after the checkerboard march", m, capture[m]);
        errors++;
      end
    end

    // Stuck-at-1 on one odd bit of macro 4
    inject(4, 77, 1'b1);
    march(1'b1);
    expect_fail(6'b010000, "stuck at 1, checkerboard");
    clear_flags();
    expect_fail('0, "clear");

    // Stuck-at-0 on an even bit of macro 0, with the flag of macro 4 set again
    march(1'b0);
    expect_fail(6'b010000, "stuck at 1, zeros");
    inject(0, 2, 1'b0);
    march(1'b0);
    expect_fail(6'b010001, "stuck at 0 added");

    // No compare with the collars in functional position
    clear_flags();
    bist_mode = 1'b0;
    for (int a = 0; a < 16; a++) begin
      operate(1'b0, a, 1'b1);
    end
    settle();
    expect_fail('0, "functional position");

    // Core reset clears the flags; a fault on a single read is caught in the
    // first operations after it
    bist_mode = 1'b1;
    operate(1'b1, 9, 1'b1);
    operate(1'b0, 9, 1'b1);
    settle();
    expect_fail(6'b000001, "single read");
    @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    expect_fail('0, "reset");
    operate(1'b0, 9, 1'b1);
    settle();
    expect_fail(6'b000001, "read after reset");

    if (errors == 0) begin
      $display("FIGURE bist_operations %0d", operations);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
