// ============================================================================
// qrd_clock_gate_tb.sv
// Unit testbench of the clock gate wrapper
// ============================================================================

`timescale 1ns/1ps

module qrd_clock_gate_tb;

  logic    clk         = 1'b0;
  logic    enable      = 1'b0;
  logic    test_enable = 1'b0;
  logic    gclk;
  int      gated_edges = 0;
  int      errors      = 0;
  realtime rise_time   = -1.0;

  always #0.5 clk = ~clk;

  qrd_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
    rise_time = $realtime;
  end

  // Every gated pulse must last the full high phase
  always @(negedge gclk) begin
    if (rise_time >= 0.0 && $realtime - rise_time < 0.49) begin
      $error("short gated pulse at %0t", $realtime);
      errors++;
    end
  end

  task automatic count_edges(input int cycles, input int expected, input string label);
    gated_edges = 0;
    repeat (cycles) @(negedge clk);
    if (gated_edges != expected) begin
      $error("%s: %0d gated edges, expected %0d", label, gated_edges, expected);
      errors++;
    end
  endtask

  initial begin
    @(negedge clk);
    count_edges(8, 0, "closed");

    enable = 1'b1;
    count_edges(8, 8, "enabled");

    // Enable changes while the clock is high are held off by the latch
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    @(negedge clk);
    count_edges(8, 0, "closed while high");
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    @(negedge clk);
    count_edges(4, 4, "opened while high");
    enable = 1'b0;

    test_enable = 1'b1;
    count_edges(8, 8, "test enable");
    test_enable = 1'b0;
    count_edges(8, 0, "closed again");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
