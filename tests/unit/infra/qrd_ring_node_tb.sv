// ============================================================================
// qrd_ring_node_tb.sv
// Unit testbench of two ring nodes in series
// ============================================================================

`timescale 1ns/1ps

module qrd_ring_node_tb;

  logic       ring_clk = 1'b0;
  logic       ring_rst = 1'b1;
  logic [7:0] ring_in  = '0;
  logic [7:0] ring_mid;
  logic [7:0] ring_out;

  logic [2:0] reg_addr  [2];
  logic       reg_write [2];
  logic [7:0] reg_wdata [2];
  logic [7:0] reg_rdata [2];
  logic [7:0] control   [2];
  int         writes    [2];

  int         cycle  = 0;
  int         checks = 0;
  int         errors = 0;
  logic [7:0] expected [int];
  logic [7:0] model    [2];

  always #2 ring_clk = ~ring_clk;

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

  qrd_ring_node u_first (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   (3'd1),
    .ring_in   (ring_in),
    .ring_out  (ring_mid),
    .reg_addr  (reg_addr[0]),
    .reg_write (reg_write[0]),
    .reg_wdata (reg_wdata[0]),
    .reg_rdata (reg_rdata[0])
  );

  qrd_ring_node u_second (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .node_id   (3'd2),
    .ring_in   (ring_mid),
    .ring_out  (ring_out),
    .reg_addr  (reg_addr[1]),
    .reg_write (reg_write[1]),
    .reg_wdata (reg_wdata[1]),
    .reg_rdata (reg_rdata[1])
  );

  // Owners: register 0 read-write, register 1 read-only, the rest unmapped
  for (genvar n = 0; n < 2; n++) begin : g_owner
    always_comb begin
      case (reg_addr[n])
        3'd0:    reg_rdata[n] = control[n];
        3'd1:    reg_rdata[n] = 8'hA0 | 8'(n + 1);
        default: reg_rdata[n] = 8'h00;
      endcase
    end

    always @(posedge ring_clk) begin
      if (ring_rst) begin
        control[n] <= 8'h00;
      end else if (reg_write[n]) begin
        writes[n]++;
        if (reg_addr[n] == 3'd0) begin
          control[n] <= reg_wdata[n];
        end
      end
    end
  end

  // Output check, two cycles behind the input
  always @(posedge ring_clk) begin
    cycle++;
    #0.1;
    if (expected.exists(cycle)) begin
      checks++;
      if (ring_out !== expected[cycle]) begin
        $error("cycle %0d: ring_out %h expected %h", cycle, ring_out, expected[cycle]);
        errors++;
      end
    end
  end

  task automatic send(input logic [7:0] in_byte, input logic [7:0] out_byte);
    @(negedge ring_clk);
    ring_in = in_byte;
    expected[cycle + 2] = out_byte;
  endtask

  task automatic send_free(input logic [7:0] in_byte);
    @(negedge ring_clk);
    ring_in = in_byte;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send(8'h00, 8'h00);
  endtask

  function automatic logic [7:0] command(input logic write, input int node, input int register);
    return {1'b1, write, 3'(node), 3'(register)};
  endfunction

  task automatic expect_control(input logic [7:0] first, input logic [7:0] second, input string label);
    if (control[0] !== first || control[1] !== second) begin
      $error("%s: control %h %h expected %h %h", label, control[0], control[1], first, second);
      errors++;
    end
  endtask

  initial begin
    writes[0] = 0;
    writes[1] = 0;
    repeat (4) @(posedge ring_clk);
    #0.1;
    if (ring_mid !== 8'h00 || ring_out !== 8'h00) begin
      $error("output during reset %h %h", ring_mid, ring_out);
      errors++;
    end

    // Command in the first cycle after reset
    @(negedge ring_clk);
    ring_rst = 1'b0;
    ring_in = command(1'b1, 2, 0);
    expected[cycle + 2] = command(1'b1, 2, 0);
    send(8'h5C, 8'h5C);
    idle(3);
    expect_control(8'h00, 8'h5C, "write after reset");

    // Read back, read-only, unmapped and another node
    send(command(1'b0, 2, 0), command(1'b0, 2, 0));
    send(8'h00, 8'h5C);
    send(command(1'b0, 1, 1), command(1'b0, 1, 1));
    send(8'hFF, 8'hA1);
    send(command(1'b0, 2, 5), command(1'b0, 2, 5));
    send(8'h77, 8'h00);
    send(command(1'b0, 3, 0), command(1'b0, 3, 0));
    send(8'h33, 8'h33);

    // Data bytes with bit 7 set are never commands
    send(command(1'b1, 1, 0), command(1'b1, 1, 0));
    send(command(1'b1, 2, 0), command(1'b1, 2, 0));
    send(command(1'b0, 1, 0), command(1'b0, 1, 0));
    send(command(1'b1, 2, 0), command(1'b1, 2, 0));
    idle(3);
    expect_control(command(1'b1, 2, 0), 8'h5C, "data with bit 7");

    // Write to the read-only and unmapped registers changes nothing
    send(command(1'b1, 2, 1), command(1'b1, 2, 1));
    send(8'h11, 8'h11);
    send(command(1'b1, 2, 6), command(1'b1, 2, 6));
    send(8'h22, 8'h22);
    send(command(1'b0, 2, 1), command(1'b0, 2, 1));
    send(8'h00, 8'hA2);
    idle(2);
    expect_control(command(1'b1, 2, 0), 8'h5C, "read-only write");
    if (writes[1] != 3) begin
      $error("node 2 saw %0d write strobes, expected 3", writes[1]);
      errors++;
    end

    // Reset during the data byte of a write: the write is lost
    send_free(command(1'b1, 1, 0));
    @(negedge ring_clk);
    ring_in = 8'h99;
    ring_rst = 1'b1;
    @(posedge ring_clk);
    #0.2;
    if (ring_mid !== 8'h00) begin
      $error("first node not cleared by reset: %h", ring_mid);
      errors++;
    end
    send_free(8'h00);
    @(posedge ring_clk);
    #0.2;
    if (ring_out !== 8'h00) begin
      $error("second node not cleared by reset: %h", ring_out);
      errors++;
    end
    expect_control(8'h00, 8'h00, "reset in mid-command");

    // A command whose bytes straddle the end of the reset is lost whole,
    // and the command right behind it still acts
    send_free(command(1'b1, 2, 0));
    @(negedge ring_clk);
    ring_rst = 1'b0;
    ring_in = command(1'b1, 1, 0);
    expected[cycle + 2] = 8'h00;
    send(8'h44, 8'h44);
    idle(3);
    expect_control(8'h00, 8'h00, "straddling command");
    if (writes[0] != 1 || writes[1] != 3) begin
      $error("write strobes %0d %0d after the straddling command", writes[0], writes[1]);
      errors++;
    end
    send(command(1'b1, 1, 0), command(1'b1, 1, 0));
    send(8'h66, 8'h66);
    send(command(1'b0, 1, 0), command(1'b0, 1, 0));
    send(8'h00, 8'h66);
    idle(3);
    expect_control(8'h66, 8'h00, "after the straddling command");

    // Back-to-back random traffic against a register model
    model[0] = control[0];
    model[1] = control[1];
    for (int step = 0; step < 300; step++) begin
      int         node;
      int         register;
      logic       write;
      logic [7:0] value;
      node = $urandom_range(0, 4);
      register = $urandom_range(0, 2);
      write = 1'($urandom);
      value = 8'($urandom);
      send(command(write, node, register), command(write, node, register));
      if (write || node < 1 || node > 2) begin
        send(value, value);
        if (write && register == 0 && node >= 1 && node <= 2) begin
          model[node - 1] = value;
        end
      end else if (register == 0) begin
        send(value, model[node - 1]);
      end else if (register == 1) begin
        send(value, 8'hA0 | 8'(node));
      end else begin
        send(value, 8'h00);
      end
    end
    idle(3);
    expect_control(model[0], model[1], "random traffic");
    idle(3);

    if (checks < 500) begin
      $error("only %0d bytes checked", checks);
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
