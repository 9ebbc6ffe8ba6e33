// ============================================================================
// qrd_sram_tb.sv
// Unit testbench of the macro wrapper in both collar positions
// ============================================================================

`timescale 1ns/1ps

module qrd_sram_tb;

  logic         clk        = 1'b0;
  logic         rst        = 1'b1;
  logic         bist_mode  = 1'b0;
  logic         func_ce    = 1'b0;
  logic         func_we    = 1'b0;
  logic [7:0]   func_addr  = '0;
  logic [127:0] func_wdata = '0;
  logic         bist_ce    = 1'b0;
  logic         bist_we    = 1'b0;
  logic [7:0]   bist_addr  = '0;
  logic [127:0] bist_wdata = '0;
  logic [127:0] rd_data;
  logic [127:0] capture;

  logic [127:0] reference [16];
  logic [127:0] rd_expected;
  logic [127:0] capture_expected;
  logic         read_last;
  int           reads  = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  initial begin
    #5000;
    $error("watchdog");
    $finish;
  end

  qrd_sram u_dut (
    .clk        (clk),
    .rst        (rst),
    .bist_mode  (bist_mode),
    .access_hold (1'b0),
    .func_ce    (func_ce),
    .func_we    (func_we),
    .func_addr  (func_addr),
    .func_wdata (func_wdata),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rd_data    (rd_data),
    .capture    (capture)
  );

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // One operation on the selected port, noise on the other, checked after
  // the edge
  task automatic operate(input logic enable, input logic write, input logic [7:0] address);
    logic [127:0] word;
    word = random_word();
    @(negedge clk);
    if (bist_mode) begin
      bist_ce = enable;
      bist_we = write;
      bist_addr = address;
      bist_wdata = word;
      func_ce = 1'($urandom);
      func_we = 1'b1;
      func_addr = 8'($urandom);
      func_wdata = random_word();
    end else begin
      func_ce = enable;
      func_we = write;
      func_addr = address;
      func_wdata = word;
      bist_ce = 1'($urandom);
      bist_we = 1'b1;
      bist_addr = 8'($urandom);
      bist_wdata = random_word();
    end
    @(posedge clk);
    if (read_last) begin
      capture_expected = rd_expected;
    end
    read_last = enable & ~write;
    if (enable) begin
      rd_expected = reference[address[3:0]];
      if (write) begin
        reference[address[3:0]] = word;
      end
    end
    #0.1;
    if (enable && rd_data !== rd_expected) begin
      $error("mode %b address %0d: rd_data %h expected %h", bist_mode, address, rd_data, rd_expected);
      errors++;
    end
    if (capture !== capture_expected) begin
      $error("mode %b: capture %h expected %h", bist_mode, capture, capture_expected);
      errors++;
    end
    if (enable && !write) begin
      reads++;
    end
  endtask

  task automatic fill();
    for (int address = 0; address < 16; address++) begin
      operate(1'b1, 1'b1, 8'(address));
    end
  endtask

  task automatic traffic(input int count);
    for (int step = 0; step < count; step++) begin
      operate(1'($urandom_range(0, 3) != 0), 1'($urandom), 8'($urandom_range(0, 15)));
    end
  endtask

  initial begin
    read_last = 1'b0;
    capture_expected = '0;
    rd_expected = '0;
    repeat (3) @(posedge clk);
    #0.1;
    if (capture !== '0) begin
      $error("capture not cleared by reset");
      errors++;
    end
    rst = 1'b0;

    // Functional position
    fill();
    traffic(300);

    // Self-test position reads what the functional port wrote
    operate(1'b0, 1'b0, 8'd0);
    bist_mode = 1'b1;
    for (int address = 0; address < 16; address++) begin
      operate(1'b1, 1'b0, 8'(address));
    end
    traffic(300);

    // And back
    operate(1'b0, 1'b0, 8'd0);
    bist_mode = 1'b0;
    for (int address = 0; address < 16; address++) begin
      operate(1'b1, 1'b0, 8'(address));
    end

    // Reset clears the capture register, and a read in the first cycle after
    // it is captured
    @(negedge clk);
    rst = 1'b1;
    func_ce = 1'b0;
    @(posedge clk);
    #0.1;
    if (capture !== '0) begin
      $error("capture not cleared by reset in traffic");
      errors++;
    end
    rst = 1'b0;
    read_last = 1'b0;
    capture_expected = '0;
    operate(1'b1, 1'b0, 8'd5);
    operate(1'b0, 1'b0, 8'd0);

    if (reads < 200) begin
      $error("only %0d reads", reads);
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
