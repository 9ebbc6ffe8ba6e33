// ============================================================================
// spine_tb.sv
// Spine testbench with behavioural partitions
// ============================================================================

`timescale 1ns/1ps

module spine_tb;
  import spine_tb_pkg::*;

  localparam int CHANNEL_BEATS = 4096;
  localparam int DATA_BEATS    = 1024;
  localparam int LATENCY_LIMIT = 40;

  // --------------------------------------------------------------------------
  // Clocks and device
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_kind = 1'b0;
  logic         in_first = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] out_data;
  logic [23:0]  out_side;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [7:0]   ring_in = '0;
  logic [7:0]   ring_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [53:0]  scan_in = '0;
  logic [53:0]  scan_out;

  always #0.4255 clk = !clk;
  always #2.013 ring_clk = !ring_clk;

  alcyone_top dut (.*);

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic         kind;
    logic         first;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic [23:0]  side;
    longint       accepted;
  } result_t;

  beat_t   source [$];
  result_t expected [$];
  int      errors = 0;
  longint  cycle = 0;
  int      valid_percent = 100;
  int      ready_percent = 100;
  longint  ready_low_cycle = -1;
  int      max_latency = 0;
  int      last_matrix_latency = 0;
  int      beats_taken = 0;
  int      results_seen = 0;
  longint  first_accept_cycle = 0;
  longint  last_r_cycle = 0;
  longint  last_channel_cycle = 0;
  longint  first_data_cycle = 0;
  logic    watch_boundary = 1'b0;
  logic    ready_prev = 1'b0;
  int      ready_rise_taken = 0;
  int      ready_rise_offered = 0;

  // Reference of the pass rules
  logic         model_open = 1'b0;
  logic         model_kind = 1'b0;
  int           model_pos = 0;
  logic         model_channel_set = 1'b0;
  logic         model_whole = 1'b0;
  logic [255:0] model_half0;
  logic         model_half0_ok = 1'b0;

  logic [3:0] gate_enable;

  assign gate_enable = {dut.u_root_gates.g_gate[3].u_gate.enable, dut.u_root_gates.g_gate[2].u_gate.enable,
                        dut.u_root_gates.g_gate[1].u_gate.enable, dut.u_root_gates.g_gate[0].u_gate.enable};

  task automatic fail(input string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  task automatic model_clear();
    model_open = 1'b0;
    model_channel_set = 1'b0;
    model_whole = 1'b0;
    model_half0_ok = 1'b0;
  endtask

  task automatic model_accept(input beat_t beat);
    int position;
    logic context_kind;
    logic keep_half0;
    result_t result;
    keep_half0 = 1'b0;
    if (beat.first) begin
      model_open = 1'b1;
      model_kind = beat.kind;
      model_pos = 0;
      if (beat.kind == 1'b0) begin
        model_channel_set = 1'b0;
        model_whole = 1'b1;
      end
    end
    if (model_open && beat.kind != model_kind) begin
      return;
    end
    if (model_open) begin
      position = model_pos;
      context_kind = model_kind;
      model_pos++;
      if (position == (context_kind ? DATA_BEATS - 1 : CHANNEL_BEATS - 1)) begin
        model_open = 1'b0;
      end
      if (beat.kind == context_kind && beat.kind == 1'b0) begin
        if (position % 2 == 0) begin
          model_half0 = beat.data;
          keep_half0 = 1'b1;
        end else if (model_half0_ok) begin
          result.data = r_word(model_half0, beat.data, 11'(position / 2));
          result.side = {6'd0, position / 2 == 0, r_order(11'(position / 2)), 1'b0, 11'(position / 2)};
          result.accepted = cycle;
          expected.push_back(result);
        end
        if (position == CHANNEL_BEATS - 1 && model_whole) begin
          model_channel_set = 1'b1;
        end
      end else if (beat.kind == context_kind && model_channel_set) begin
        result.data = {z_word(beat.data[255:128], 11'(2 * position + 1)),
                       z_word(beat.data[127:0], 11'(2 * position))};
        result.side = {6'd0, position == 0, 5'd0, 1'b1, 11'(2 * position)};
        result.accepted = cycle;
        expected.push_back(result);
      end
    end
    model_half0_ok = keep_half0;
  endtask

  // --------------------------------------------------------------------------
  // Stream driver and monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    beat_t  beat;
    result_t result;
    cycle <= cycle + 1;

    // Input side
    if (in_valid && in_ready) begin
      beat.data = in_data;
      beat.kind = in_kind;
      beat.first = in_first;
      if (beats_taken == 0) begin
        first_accept_cycle = cycle;
      end
      beats_taken++;
      if (watch_boundary && in_kind == 1'b0) begin
        last_channel_cycle = cycle;
      end
      if (watch_boundary && in_kind == 1'b1 && first_data_cycle == 0) begin
        first_data_cycle = cycle;
      end
      if (!ready_prev) begin
        ready_rise_taken++;
      end
      model_accept(beat);
      void'(source.pop_front());
    end
    if (in_ready && !ready_prev && in_valid) begin
      ready_rise_offered++;
    end
    ready_prev <= in_ready;
    if (in_ready && (dut.u_part0.rst_q || dut.u_part1.rst_q || dut.u_part2.rst_q || dut.u_part3.rst_q)) begin
      fail("in_ready high while a partition is in reset");
    end
    if (dut.u_bist_ctrl.finish) begin
      model_channel_set = 1'b0;
      model_whole = 1'b0;
    end

    // Output side
    if (!out_ready) begin
      ready_low_cycle = cycle;
    end
    if (out_valid && out_ready) begin
      results_seen++;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected beat, side %h", out_side));
      end else begin
        result = expected.pop_front();
        if (out_data !== result.data || out_side !== result.side) begin
          fail($sformatf("beat mismatch, side %h expected %h", out_side, result.side));
        end
        if (out_side[11]) begin
          if (result.accepted > ready_low_cycle) begin
            if (cycle - result.accepted > longint'(max_latency)) begin
              max_latency = int'(cycle - result.accepted);
            end
          end
        end else begin
          last_r_cycle = cycle;
          last_matrix_latency = int'(cycle - result.accepted);
        end
      end
    end

    // A word for a partition must meet an open gate
    for (int p = 0; p < 4; p++) begin
      if (dut.part_in_valid[p] && !gate_enable[p]) begin
        fail($sformatf("word for partition %0d meets a closed clock gate", p));
      end
    end

    // A core reset loses every result in flight
    if (dut.core_rst) begin
      expected.delete();
      model_clear();
    end

    // Next offer
    if (!(in_valid && !in_ready)) begin
      if (source.size() != 0 && $urandom_range(99) < valid_percent) begin
        in_valid <= 1'b1;
        in_data <= source[0].data;
        in_kind <= source[0].kind;
        in_first <= source[0].first;
      end else begin
        in_valid <= 1'b0;
        in_data <= {8{32'hx5a5a5a5}};
      end
    end
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic add_beat(input logic kind, input logic first);
    beat_t beat;
    beat.data = random_beat();
    beat.kind = kind;
    beat.first = first;
    source.push_back(beat);
  endtask

  task automatic add_channel_pass();
    for (int i = 0; i < CHANNEL_BEATS; i++) begin
      add_beat(1'b0, i == 0);
    end
  endtask

  task automatic add_data_symbol();
    for (int i = 0; i < DATA_BEATS; i++) begin
      add_beat(1'b1, i == 0);
    end
  endtask

  task automatic wait_drained(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk);
      if (source.size() == 0 && expected.size() == 0 && !in_valid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 200) begin
        return;
      end
    end
    fail($sformatf("traffic did not drain, %0d beats left, %0d results due", source.size(), expected.size()));
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Ring access
  // --------------------------------------------------------------------------

  task automatic ring_access(input logic write, input logic [2:0] node, input logic [2:0] register,
                             input logic [7:0] write_data, output logic [7:0] read_data);
    logic [7:0] command;
    command = {1'b1, write, node, register};
    @(negedge ring_clk);
    ring_in = command;
    @(negedge ring_clk);
    ring_in = write ? write_data : 8'h00;
    @(negedge ring_clk);
    ring_in = 8'h00;
    repeat (4) @(negedge ring_clk);
    if (ring_out !== command) begin
      fail($sformatf("ring command %h came back as %h", command, ring_out));
    end
    @(negedge ring_clk);
    read_data = ring_out;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_expect(input logic [2:0] node, input logic [2:0] register, input logic [7:0] value);
    logic [7:0] data;
    ring_access(1'b0, node, register, 8'h00, data);
    if (data !== value) begin
      fail($sformatf("ring read node %0d register %0d gave %h, expected %h", node, register, data, value));
    end
  endtask

  task automatic ring_write(input logic [2:0] node, input logic [2:0] register, input logic [7:0] value);
    logic [7:0] data;
    ring_access(1'b1, node, register, value, data);
    if (data !== value) begin
      fail($sformatf("ring write data byte changed to %h", data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic test_ring();
    logic [7:0] data;
    $display("- ring");
    ring_expect(3'd0, 3'd0, 8'h02);
    ring_expect(3'd0, 3'd1, 8'h08);
    ring_expect(3'd0, 3'd5, 8'h00);
    ring_write(3'd0, 3'd1, 8'hff);
    ring_expect(3'd0, 3'd1, 8'h08);
    ring_write(3'd0, 3'd0, 8'hfc);
    ring_expect(3'd0, 3'd0, 8'h00);
    ring_write(3'd0, 3'd0, 8'h02);
    ring_expect(3'd0, 3'd0, 8'h02);
    for (int node = 1; node <= 4; node++) begin
      ring_expect(3'(node), 3'd0, 8'h00);
      ring_expect(3'(node), 3'd3, 8'h00);
    end
    ring_access(1'b0, 3'd6, 3'd0, 8'ha5, data);
    if (data !== 8'h00) begin
      fail("read of an absent node changed its data byte");
    end
  endtask

  task automatic test_stream();
    int pass_cycles;
    int matrix_latency;
    $display("- stream: channel, data at once, channel at once, data");
    max_latency = 0;
    beats_taken = 0;
    results_seen = 0;
    first_data_cycle = 0;
    watch_boundary = 1'b1;
    add_channel_pass();
    add_data_symbol();
    add_data_symbol();
    add_channel_pass();
    add_data_symbol();
    wait (beats_taken == CHANNEL_BEATS);
    wait (results_seen == CHANNEL_BEATS / 2);
    pass_cycles = int'(last_r_cycle - first_accept_cycle + 1);
    matrix_latency = last_matrix_latency;
    wait (first_data_cycle != 0);
    watch_boundary = 1'b0;
    wait_drained(40000);
    $display("FIGURE channel_pass_cycles %0d", pass_cycles);
    $display("FIGURE drain_gap_cycles %0d", first_data_cycle - last_channel_cycle - 1);
    $display("FIGURE vector_latency_cycles %0d", max_latency);
    $display("FIGURE matrix_latency_cycles %0d", matrix_latency);
    if (max_latency > LATENCY_LIMIT || max_latency == 0) begin
      fail($sformatf("vector latency %0d cycles", max_latency));
    end

    // Half 1 of the last matrix passes the same spine registers as a vector
    // beat
    if (matrix_latency == 0 || matrix_latency - CHANNEL_LATENCY > max_latency - VECTOR_LATENCY) begin
      fail($sformatf("matrix latency %0d cycles, where the vector path gives %0d", matrix_latency,
                     max_latency - VECTOR_LATENCY + CHANNEL_LATENCY));
    end
    if (pass_cycles > 4230) begin
      fail($sformatf("channel pass took %0d cycles", pass_cycles));
    end
  endtask

  task automatic test_backpressure();
    $display("- backpressure: random in_valid and out_ready");
    valid_percent = 70;
    ready_percent = 40;
    add_channel_pass();
    add_data_symbol();
    add_data_symbol();
    wait (source.size() < 1500);
    ready_percent = 5;
    repeat (400) @(posedge clk);
    ready_percent = 90;
    wait_drained(60000);
    valid_percent = 100;
    ready_percent = 100;
  endtask

  task automatic test_discard();
    beat_t beat;
    $display("- discard rules");
    core_reset(5);
    wait (in_ready);
    for (int i = 0; i < 10; i++) begin
      add_beat(1'b0, 1'b0);
    end
    add_data_symbol();
    // Beats of the wrong kind take no place in their pass
    for (int i = 0; i < CHANNEL_BEATS + 2; i++) begin
      add_beat((i == 10 || i == 19) ? 1'b1 : 1'b0, i == 0);
    end
    for (int i = 0; i < DATA_BEATS + 1; i++) begin
      add_beat(i == 7 ? 1'b0 : 1'b1, i == 0);
    end
    add_beat(1'b1, 1'b0);
    for (int i = 0; i < 301; i++) begin
      add_beat(1'b1, i == 0);
    end
    add_data_symbol();
    wait_drained(40000);

    // Restarts in mid-symbol and mid-pass, onto the partitions just used
    for (int i = 0; i < 5; i++) begin
      add_beat(1'b1, i == 0);
    end
    add_data_symbol();
    // The last beat is a lone half 0, which the next pass's first beat drops
    for (int i = 0; i < 11; i++) begin
      add_beat(1'b0, i == 0);
    end
    add_channel_pass();
    add_data_symbol();
    wait_drained(40000);
    if (results_seen == 0) begin
      fail("no results at all");
    end
  endtask

  task automatic test_bist();
    logic [7:0] low;
    logic [7:0] high;
    int count;
    $display("- self-test");
    ring_write(3'd0, 3'd0, 8'h03);
    ring_expect(3'd0, 3'd1, 8'h0a);
    do begin
      ring_access(1'b0, 3'd0, 3'd1, 8'h00, low);
    end while (low[0] !== 1'b1);
    ring_expect(3'd0, 3'd1, 8'h09);
    ring_access(1'b0, 3'd0, 3'd2, 8'h00, low);
    ring_access(1'b0, 3'd0, 3'd3, 8'h00, high);
    count = int'({high, low});
    $display("FIGURE bist_cycles %0d", count);
    // From an idle core: 5,120 operations, 14 fixed steps and one cycle of
    // drain (interface, section 6)
    if (count != 5135) begin
      fail($sformatf("self-test from an idle core took %0d cycles, want 5135", count));
    end
    for (int node = 1; node <= 4; node++) begin
      ring_expect(3'(node), 3'd0, 8'h00);
    end
    if (dut.u_part0.bist_operations != 5120 || dut.u_part3.bist_operations != 5120) begin
      fail($sformatf("march gave %0d operations", dut.u_part0.bist_operations));
    end

    // Data after the test is discarded until a new channel pass
    add_data_symbol();
    wait_drained(20000);

    // Fault in the north-west copy, started in mid-traffic
    dut.u_part2.fault_enable = 1'b1;
    ring_write(3'd0, 3'd0, 8'h02);
    add_channel_pass();
    add_data_symbol();
    wait (source.size() < 3000);
    ring_write(3'd0, 3'd0, 8'h03);
    do begin
      ring_access(1'b0, 3'd0, 3'd1, 8'h00, low);
    end while (low[0] !== 1'b1);
    ring_expect(3'd2, 3'd0, 8'h10);
    ring_expect(3'd1, 3'd0, 8'h00);
    ring_expect(3'd3, 3'd0, 8'h00);
    ring_expect(3'd4, 3'd0, 8'h00);
    dut.u_part2.fault_enable = 1'b0;
    ring_write(3'd0, 3'd0, 8'h02);
    wait_drained(40000);
    add_channel_pass();
    add_data_symbol();
    wait_drained(40000);
  endtask

  task automatic test_resets();
    logic [7:0] data;
    longint release_cycle;
    $display("- core reset during a channel pass");
    add_channel_pass();
    add_data_symbol();
    wait (source.size() < 3000);
    core_reset(12);
    ready_rise_taken = 0;
    ready_rise_offered = 0;
    wait (!dut.u_reset_tree.core_rst_sync);
    release_cycle = cycle;
    wait (in_ready);
    $display("FIGURE ready_after_release_cycles %0d", cycle - release_cycle);
    @(posedge clk);
    @(negedge clk);
    if (ready_rise_taken != 1 || ready_rise_offered != 1) begin
      fail($sformatf("the beat offered as in_ready rose was not taken (%0d of %0d)",
                     ready_rise_taken, ready_rise_offered));
    end
    add_channel_pass();
    add_data_symbol();
    wait_drained(40000);

    $display("- core reset during data");
    add_channel_pass();
    add_data_symbol();
    add_data_symbol();
    wait (source.size() < 1500);
    core_reset(3);
    wait (in_ready);
    add_channel_pass();
    add_data_symbol();
    wait_drained(40000);

    $display("- ring reset during data");
    ring_write(3'd0, 3'd0, 8'h00);
    add_channel_pass();
    add_data_symbol();
    add_data_symbol();
    wait (source.size() < 1500);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    if (ring_out !== 8'h00) begin
      fail("ring_out not idle during the ring reset");
    end
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_expect(3'd0, 3'd0, 8'h02);
    wait_drained(40000);
    ring_access(1'b0, 3'd0, 3'd1, 8'h00, data);
    if (data !== 8'h08) begin
      fail($sformatf("status after the ring reset is %h", data));
    end
  endtask

  task automatic test_gates();
    longint edges_before;
    $display("- clock gates");
    repeat (50) @(posedge clk);
    edges_before = dut.u_part1.edges;
    repeat (50) @(posedge clk);
    if (dut.u_part1.edges != edges_before) begin
      fail("partition clock runs while idle");
    end
    ring_write(3'd0, 3'd0, 8'h00);
    repeat (20) @(posedge clk);
    edges_before = dut.u_part1.edges;
    repeat (50) @(posedge clk);
    if (dut.u_part1.edges - edges_before != 50) begin
      fail("partition clock stopped with gate_en low");
    end
    ring_write(3'd0, 3'd0, 8'h02);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait (in_ready);

    if (test_name == "all" || test_name == "ring") test_ring();
    if (test_name == "all" || test_name == "stream") test_stream();
    if (test_name == "all" || test_name == "backpressure") test_backpressure();
    if (test_name == "all" || test_name == "discard") test_discard();
    if (test_name == "all" || test_name == "bist") test_bist();
    if (test_name == "all" || test_name == "resets") test_resets();
    if (test_name == "all" || test_name == "gates") test_gates();

    repeat (20) @(posedge clk);
    errors += dut.u_part0.errors + dut.u_part1.errors + dut.u_part2.errors + dut.u_part3.errors;
    $display("results checked %0d", results_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Time limit
  initial begin
    #4ms;
    $display("BENCH FAIL: time limit");
    $finish;
  end

endmodule
