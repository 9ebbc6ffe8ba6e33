// ============================================================================
// qrd_collar_mux_tb.sv
// Unit testbench of the self-test collar
// ============================================================================

`timescale 1ns/1ps

module qrd_collar_mux_tb;

  logic [7:0] func_in;
  logic [7:0] test_in;
  logic       select;
  logic [7:0] mux_out;
  int         errors = 0;

  qrd_collar_mux #(.WIDTH(8)) u_dut (
    .func_in  (func_in),
    .test_in  (test_in),
    .select   (select),
    .select_n (~select),
    .mux_out  (mux_out)
  );

  initial begin
    for (int trial = 0; trial < 64; trial++) begin
      func_in = 8'($urandom);
      test_in = 8'($urandom);
      select = trial[0];
      #1;
      if (mux_out !== (select ? test_in : func_in)) begin
        $error("select %b func %h test %h out %h", select, func_in, test_in, mux_out);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
