// ============================================================================
// qrd_status_crossing_tb.sv
// Self-test status crossing with one late synchronizer bit
// ============================================================================

`timescale 1ns/1ps

module qrd_status_crossing_tb;

  localparam real CORE_PERIOD   = 0.851;
  localparam int  STATUS_BITS   = 19;
  localparam int  TESTS         = 2;
  localparam int  RING_LATENCY  = 2;
  localparam int  STREAM_MAX    = 2048;
  localparam int  REPORT_LIMIT  = 3;
  localparam int  RELEASE_DEPTH = 8;
  localparam int  SETTLE_READS  = 16;
  localparam int  END_COUNT     = 5080;
  localparam int  END_STEPS     = 48;
  localparam int  END_ROUNDS    = 4;
  localparam int  END_READS     = 6;

  localparam logic [7:0] STATUS_BUSY = 8'h0A;
  localparam logic [7:0] STATUS_DONE = 8'h09;

  logic        clk        = 1'b0;
  logic        ring_clk   = 1'b0;
  logic        rst        = 1'b1;
  logic        ring_rst   = 1'b1;
  logic [7:0]  ring_in    = '0;
  logic [7:0]  head_out;
  logic [7:0]  ring_out;
  logic        core_ready = 1'b0;
  logic        bist_start;
  logic        finish;
  logic        bist_done;
  logic        bist_started;
  logic [15:0] bist_cycles;

  // --------------------------------------------------------------------------
  // Clocks and design
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  qrd_bist_ctrl u_bist_ctrl (
    .clk          (clk),
    .rst          (rst),
    .start        (bist_start),
    .idle         (1'b1),
    .hold         (),
    .active       (),
    .finish       (finish),
    .bist_mode    (),
    .bist_clear   (),
    .bist_valid   (),
    .bist_write   (),
    .bist_addr    (),
    .bist_pattern (),
    .done         (bist_done),
    .started      (bist_started),
    .cycles       (bist_cycles)
  );

  // Node 0 feeds the tail directly, without partitions
  qrd_ring_spine u_ring_spine (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .clk          (clk),
    .rst          (rst),
    .ring_in      (ring_in),
    .head_out     (head_out),
    .tail_in      (head_out),
    .ring_out     (ring_out),
    .bist_done    (bist_done),
    .bist_started (bist_started),
    .core_ready   (core_ready),
    .bist_cycles  (bist_cycles),
    .bist_start   (bist_start),
    .gate_en      ()
  );

  // Core release after the reset, as in the reset tree
  int release_count = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= 0;
      core_ready <= 1'b0;
    end else begin
      if (release_count != RELEASE_DEPTH) begin
        release_count <= release_count + 1;
      end
      core_ready <= release_count == RELEASE_DEPTH;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side record
  // --------------------------------------------------------------------------

  int   tests_started = 0;
  int   tests_ended   = 0;
  logic busy_before   = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      tests_started = 0;
      tests_ended = 0;
    end else begin
      if (u_bist_ctrl.busy && !busy_before) begin
        tests_started++;
      end
      if (finish) begin
        tests_ended++;
      end
    end
    busy_before = u_bist_ctrl.busy;
  end

  // --------------------------------------------------------------------------
  // Ring stream
  // --------------------------------------------------------------------------

  int         ring_cycle = 0;
  logic [7:0] ring_seen [256];

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_seen[ring_cycle % 256] = ring_out;
  end

  task automatic ring_tick(int count = 1);
    repeat (count) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  int         sent_at      [STREAM_MAX];
  logic [7:0] sent         [STREAM_MAX];
  int         started_then [STREAM_MAX];
  int         ended_then   [STREAM_MAX];
  int         issued;
  int         checked;

  // The node takes a read value at the edge that samples the data byte, and
  // the core's counts are noted just after that edge.
  task automatic stream_command(logic [7:0] command, logic [7:0] data);
    sent_at[issued] = ring_cycle;
    sent[issued] = command;
    ring_in = command;
    ring_tick();
    ring_in = data;
    ring_tick();
    started_then[issued] = tests_started;
    ended_then[issued] = tests_ended;
    issued++;
    if (issued == STREAM_MAX) begin
      $display("BENCH FAIL: ring stream too long");
      $finish;
    end
  endtask

  task automatic stream_answer(input int index, output logic [7:0] value);
    if (ring_seen[(sent_at[index] + RING_LATENCY + 1) % 256] !== sent[index]) begin
      $display("BENCH FAIL: ring command %h did not come back", sent[index]);
      $finish;
    end
    value = ring_seen[(sent_at[index] + RING_LATENCY + 2) % 256];
  endtask

  // --------------------------------------------------------------------------
  // Self-test by the integration sequence
  // --------------------------------------------------------------------------

  int late_bit;
  int requested;
  int reads;
  int misses;
  int total_misses = 0;

  task automatic note_miss(int index, logic [7:0] value);
    string when;
    misses++;
    if (started_then[index] < requested) begin
      when = "before the core started the test";
    end else if (ended_then[index] < requested) begin
      when = "while the test ran";
    end else begin
      when = "after the test ended";
    end
    if (misses <= REPORT_LIMIT) begin
      $display("late bit %0d, test %0d: STATUS reads %h %s", late_bit, requested, value, when);
    end
  endtask

  // Steps 1 to 6 with every command in the ring cycle after the one before
  task automatic guide_self_test();
    logic [7:0] value;
    logic [7:0] low;
    logic [7:0] high;
    bit         done_seen;
    int         last;
    logic [7:0] tail [7] = '{8'h82, 8'h83, 8'h88, 8'h90, 8'h98, 8'hA0, 8'hC0};
    issued = 0;
    checked = 0;
    done_seen = 1'b0;
    stream_command(8'hC0, 8'h02);
    stream_command(8'hC0, 8'h03);
    requested++;
    while (!done_seen) begin
      stream_command(8'h81, 8'h00);
      while (checked < issued && ring_cycle >= sent_at[checked] + RING_LATENCY + 2) begin
        stream_answer(checked, value);
        if (sent[checked] == 8'h81 && !done_seen) begin
          reads++;
          if (value == STATUS_DONE && ended_then[checked] < requested) begin
            note_miss(checked, value);
          end else if (value != STATUS_BUSY && value != STATUS_DONE) begin
            note_miss(checked, value);
          end
          done_seen = value[0];
        end
        checked++;
      end
    end
    foreach (tail[i]) begin
      stream_command(tail[i], (i == 6) ? 8'h02 : 8'h00);
    end
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 3);
    last = issued - 7;
    stream_answer(last, low);
    stream_answer(last + 1, high);
    if ({high, low} !== bist_cycles) begin
      misses++;
      $display("late bit %0d, test %0d: count reads %0d, want %0d", late_bit, requested,
               {high, low}, bist_cycles);
    end
  endtask

  // --------------------------------------------------------------------------
  // Starts written around the end of a test
  // --------------------------------------------------------------------------

  // Software that does not wait for bist_done writes 0 and 1 to bist_start
  // again and again while a test ends, the first pair when the core's count
  // reaches the given value, and reads STATUS in between, after an idle gap
  // of the given ring cycles. A STATUS read may show a test done only when
  // the core runs none.
  task automatic starts_at_end(int from_count, int gap);
    logic [7:0] value;
    int         race_misses;
    issued = 0;
    checked = 0;
    race_misses = 0;
    stream_command(8'hC0, 8'h02);
    stream_command(8'hC0, 8'h03);
    wait (tests_started != tests_ended);
    wait (u_bist_ctrl.count >= from_count);
    repeat (END_ROUNDS) begin
      stream_command(8'hC0, 8'h02);
      stream_command(8'hC0, 8'h03);
      ring_in = 8'h00;
      ring_tick(gap);
      repeat (END_READS) begin
        stream_command(8'h81, 8'h00);
      end
    end
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 3);
    for (int i = 2; i < issued; i++) begin
      stream_answer(i, value);
      if (sent[i] == 8'h81 && (value[0] ? started_then[i] != ended_then[i]
                                        : value != STATUS_BUSY)) begin
        race_misses++;
        if (race_misses <= REPORT_LIMIT) begin
          $display("starts from count %0d, gap %0d: STATUS reads %h with %0d tests started, %0d ended",
                   from_count, gap, value, started_then[i], ended_then[i]);
        end
      end
    end
    total_misses += race_misses;
    wait (tests_started == tests_ended);
    ring_tick(8);
  endtask

  // --------------------------------------------------------------------------
  // Start cut by a core reset
  // --------------------------------------------------------------------------

  // The shortest core reset arrives before the core sees the rising
  // bist_start. STATUS must not stay busy, and must never show the test
  // done.
  task automatic start_cut_by_reset();
    logic [7:0] value;
    issued = 0;
    checked = 0;
    stream_command(8'hC0, 8'h02);
    fork
      stream_command(8'hC0, 8'h03);
      begin
        @(posedge u_ring_spine.control[0]);
        @(posedge clk);
        rst = 1'b1;
        repeat (2) @(posedge clk);
        rst = 1'b0;
      end
    join
    repeat (SETTLE_READS) begin
      stream_command(8'h81, 8'h00);
    end
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 3);
    for (int i = 2; i < issued; i++) begin
      stream_answer(i, value);
      if (value[0] || (i == issued - 1 && value != 8'h08)) begin
        total_misses++;
        $display("start cut by a core reset: STATUS read %0d reads %h", i - 1, value);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Every status bit late in turn
  // --------------------------------------------------------------------------

  initial begin
    qrd_late_pkg::instance_end = "u_status_sync";
    for (late_bit = -1; late_bit < STATUS_BITS; late_bit++) begin
      qrd_late_pkg::late_bit = late_bit;
      rst = 1'b1;
      ring_rst = 1'b1;
      ring_tick(4);
      rst = 1'b0;
      ring_rst = 1'b0;
      ring_tick(8);
      requested = 0;
      reads = 0;
      misses = 0;
      repeat (TESTS) begin
        guide_self_test();
      end
      $display("late bit %0d: %0d STATUS reads in %0d tests, %0d unexpected reads",
               late_bit, reads, TESTS, misses);
      total_misses += misses;
    end
    qrd_late_pkg::late_bit = -1;
    for (int gap = 0; gap < 2; gap++) begin
      for (int step = 0; step < END_STEPS; step++) begin
        starts_at_end(END_COUNT + step, gap);
      end
    end
    start_cut_by_reset();
    if (total_misses != 0) begin
      $display("BENCH FAIL: %0d unexpected reads", total_misses);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
