// ============================================================================
// qrd_out_queue_tb.sv
// Unit testbench of the partition result queue
// ============================================================================

`timescale 1ns/1ps

module qrd_out_queue_tb;

  localparam int DEPTH = 24;
  localparam int WIDTH = 16;
  localparam int SIDE_W = 4;

  logic             clk        = 1'b0;
  logic             rst        = 1'b1;
  logic             push_valid = 1'b0;
  logic [WIDTH-1:0] push_data  = '0;
  logic             ready_in   = 1'b0;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic [4:0]       count;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] next_word = '0;
  int               credits   = DEPTH;
  int               received  = 0;
  int               late      = 0;
  int               ready_low = 0;
  int               errors    = 0;
  int               push_percent  = 50;
  int               ready_percent = 50;
  bit               overflow_run  = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #20000;
    $error("watchdog");
    $finish;
  end

  qrd_out_queue #(.DEPTH(DEPTH), .WIDTH(WIDTH), .SIDE_W(SIDE_W)) u_dut (
    .clk        (clk),
    .rst        (rst),
    .push_valid (push_valid),
    .push_data  (push_data),
    .ready_in   (ready_in),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .count      (count)
  );

  // Scoreboard, credits and the two-word limit after ready falls
  always @(posedge clk) begin
    if (!rst) begin
      if (out_valid) begin
        if (expected.size() == 0) begin
          $error("word %h with nothing queued", out_data);
          errors++;
        end else if (out_data !== expected[0]) begin
          $error("word %h expected %h", out_data, expected[0]);
          errors++;
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        received++;
        credits++;
        if (ready_low > 0) begin
          late++;
          if (late > 2) begin
            $error("word sent %0d cycles after ready fell", ready_low);
            errors++;
          end
        end
      end
      if (push_valid) begin
        expected.push_back(push_data);
      end
      if (ready_in) begin
        ready_low = 0;
        late = 0;
      end else begin
        ready_low++;
      end
    end
  end

  // Spine side: a word only against a credit
  task automatic drive(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      push_valid = 1'b0;
      if ((credits > 0 || overflow_run) && $urandom_range(0, 99) < push_percent) begin
        push_valid = 1'b1;
        push_data = next_word;
        next_word = next_word + 1'b1;
        credits--;
      end
      ready_in = $urandom_range(0, 99) < ready_percent;
    end
    @(negedge clk);
    push_valid = 1'b0;
  endtask

  task automatic drain();
    @(negedge clk);
    push_valid = 1'b0;
    ready_in = 1'b1;
    repeat (DEPTH + 4) @(negedge clk);
    if (expected.size() != 0 || count != 0) begin
      $error("queue not drained: %0d left, count %0d", expected.size(), count);
      errors++;
    end
  endtask

  initial begin
    void'($value$plusargs("push_percent=%d", push_percent));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    overflow_run = $test$plusargs("overflow");

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // A push into an empty queue with ready high leaves on the next cycle
    ready_in = 1'b1;
    repeat (2) @(negedge clk);
    push_valid = 1'b1;
    push_data = 16'hBEEF;
    expected.push_back(16'hBEEF);
    credits--;
    @(negedge clk);
    push_valid = 1'b0;
    expected.pop_back();
    if (!out_valid || out_data !== 16'hBEEF) begin
      $error("bypass: valid %b data %h", out_valid, out_data);
      errors++;
    end
    @(negedge clk);

    // Fill with ready low, then one word a cycle
    ready_in = 1'b0;
    @(negedge clk);
    for (int word = 0; word < DEPTH; word++) begin
      push_valid = 1'b1;
      push_data = next_word;
      next_word = next_word + 1'b1;
      credits--;
      @(negedge clk);
    end
    push_valid = 1'b0;
    if (count != DEPTH) begin
      $error("full count %0d", count);
      errors++;
    end
    ready_in = 1'b1;
    @(negedge clk);
    for (int word = 0; word < DEPTH; word++) begin
      @(negedge clk);
      if (!out_valid) begin
        $error("gap in drain at word %0d", word);
        errors++;
      end
    end

    // Random traffic and random ready
    drive(3000);
    drain();

    // Core reset in mid-traffic, then a push in the first cycle after it
    drive(100);
    @(negedge clk);
    rst = 1'b1;
    expected.delete();
    credits = DEPTH;
    @(negedge clk);
    if (out_valid || count != 0) begin
      $error("reset: valid %b count %0d", out_valid, count);
      errors++;
    end
    rst = 1'b0;
    push_valid = 1'b1;
    push_data = next_word;
    next_word = next_word + 1'b1;
    credits--;
    ready_in = 1'b1;
    @(negedge clk);
    push_valid = 1'b0;
    drain();

    if (received < 500) begin
      $error("only %0d words received", received);
      errors++;
    end
    if (errors == 0) begin
      $display("FIGURE queue_words %0d", received);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
