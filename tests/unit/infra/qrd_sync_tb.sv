// ============================================================================
// qrd_sync_tb.sv
// Unit testbench of the flop synchronizer
// ============================================================================

`timescale 1ns/1ps

module qrd_sync_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic [3:0] d   = '0;
  logic [3:0] q_two;
  logic [3:0] q_three;
  logic [3:0] history [4];
  int         errors = 0;

  always #0.5 clk = ~clk;

  qrd_sync #(.WIDTH(4), .STAGES(2), .RESET_VALUE(4'b0101)) u_two (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_two)
  );

  qrd_sync #(.WIDTH(4), .STAGES(3)) u_three (
    .clk (clk),
    .rst (rst),
    .d   (d),
    .q   (q_three)
  );

  // Reference delay line
  always @(posedge clk) begin
    history[0] <= d;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    if (q_two !== 4'b0101 || q_three !== 4'b0000) begin
      $error("reset values %b %b", q_two, q_three);
      errors++;
    end

    rst = 1'b0;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #0.1;
      if (cycle >= 3 && q_two !== history[1]) begin
        $error("two stages: cycle %0d q %b expected %b", cycle, q_two, history[1]);
        errors++;
      end
      if (cycle >= 3 && q_three !== history[2]) begin
        $error("three stages: cycle %0d q %b expected %b", cycle, q_three, history[2]);
        errors++;
      end
      d = 4'($urandom);
    end

    // Reset in mid-traffic clears every stage
    rst = 1'b1;
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    if (q_two !== 4'b0101 || q_three !== 4'b0000) begin
      $error("mid-traffic reset %b %b", q_two, q_three);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
