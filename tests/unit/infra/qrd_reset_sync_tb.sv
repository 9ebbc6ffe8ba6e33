// ============================================================================
// qrd_reset_sync_tb.sv
// Unit testbench of the reset synchronizer
// ============================================================================

`timescale 1ns/1ps

module qrd_reset_sync_tb;

  logic clk         = 1'b0;
  logic rst_n_async = 1'b0;
  logic rst;
  int   errors      = 0;

  always #0.5 clk = ~clk;

  qrd_reset_sync u_dut (
    .clk         (clk),
    .rst_n_async (rst_n_async),
    .rst         (rst)
  );

  task automatic check(input logic expected, input string label);
    if (rst !== expected) begin
      $error("%s: rst %b expected %b", label, rst, expected);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #0.2;
    check(1'b1, "held");

    // Release away from the edge, then count edges to the fall
    rst_n_async = 1'b1;
    @(posedge clk);
    #0.1;
    check(1'b1, "first edge after release");
    @(posedge clk);
    #0.1;
    check(1'b0, "second edge after release");

    repeat (5) @(posedge clk);

    // Assertion acts at once, between edges
    #0.2;
    rst_n_async = 1'b0;
    #0.05;
    check(1'b1, "asynchronous assertion");
    #0.3;
    rst_n_async = 1'b1;
    @(posedge clk);
    #0.1;
    check(1'b1, "short pulse, first edge");
    @(posedge clk);
    #0.1;
    check(1'b0, "short pulse, second edge");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
