// ============================================================================
// alcyone_tb.sv
// Self-checking top-level testbench of Alcyone-QRD
// ============================================================================

`timescale 1ns/1ps

module alcyone_tb;

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------

  localparam int    BEAT_TABLE_MAX   = 32768;
  localparam int    EXPECT_TABLE_MAX = 32768;
  localparam int    SEQUENCE_MAX     = 81920;
  localparam int    SCRIPT_MAX       = 4096;
  localparam int    PHASE_MAX        = 128;
  localparam string CASE_DIR         = "tests/cases/bench/";

  localparam int OP_SEND   = 1;
  localparam int OP_EXPECT = 2;
  localparam int OP_PHASE  = 3;
  localparam int OP_END    = 4;

  localparam int KIND_CHANNEL = 0;

  localparam int LATENCY_LIMIT      = 40;
  localparam int PASS_LIMIT         = 4230;
  localparam int DRAIN_MARGIN       = 6;
  localparam int RESET_SETTLE       = 4;
  localparam int RESET_HOLD         = 12;
  localparam int RELEASE_LIMIT      = 32;
  localparam int CORE_FIRST_ACCESS  = 13;
  localparam int RESULT_DEADLINE    = 256;
  localparam int BIST_LIMIT         = 10000;
  localparam int MARCH_CYCLES       = 5120;
  localparam int MARCH_OVERHEAD     = 100;
  localparam int RING_LATENCY       = 6;
  localparam int RING_FIRST_ACCESS  = 3;
  localparam int RING_RESET_SETTLE  = 5;
  localparam int STALL_TIMEOUT      = 4000;
  localparam int ISOLATION_CYCLES   = 256;
  localparam int IDLE_SETTLE        = 32;
  localparam int ASSERT_HOLD        = 32;
  localparam int VECTOR_GRID_WAIT   = 2;
  localparam int SYMBOL_STALLS      = 2;
  localparam int SPARSE_TONE_GAP    = 8;
  localparam int SPARSE_TONE_SPREAD = 40;
  localparam int SPARSE_DATA_SPREAD = 12;
  localparam int WATCHDOG_CYCLES    = 80000;
  localparam int SCAN_HOLD_CYCLES   = 64;
  localparam int SCAN_RESET_CYCLES  = 40;
  localparam int RECORD_SLICES      = 3;
  localparam int BIST_STEPS         = 14;
  // Count of a self-test that starts on an idle core: the fixed steps and
  // the march, and a drain wait of one cycle (interface, section 6)
  localparam int BIST_IDLE_CYCLES   = MARCH_CYCLES + BIST_STEPS + 1;
  localparam int BIST_PULSE_AT      = 4970;
  localparam int REQUEST_DELAY      = 24;
  localparam int OVERLAP_LEAD       = 16;
  localparam int OVERLAP_TAIL       = 4;
  localparam int OVERLAP_HOLD       = 200;
  localparam int BACKPRESSURE_STALL = 16;
  localparam int ENTRY_EDGE         = 2;

  // Core reset pulses inside the low phase of clk
  localparam real PULSE_LEAD_NS  = 0.010;
  localparam real PULSE_SHORT_NS = 0.020;
  localparam real PULSE_LONG_NS  = 0.400;
  localparam int  PULSE_PHASES   = 8;
  localparam int RING_STREAM_MAX    = 2048;

  localparam int TOP_CHAINS = 54;

  // Macro that takes the injected fault in bist_fault
  localparam int FAULT_PARTITION = 0;
  localparam int FAULT_BANK      = 1;
  localparam int FAULT_SLICE     = 1;
  localparam int FAULT_BIT       = 77;

  // Macro that takes the injected fault in bist_repeat
  localparam int REPEAT_PARTITION = 3;
  localparam int REPEAT_BANK      = 0;
  localparam int REPEAT_SLICE     = 1;
  localparam int REPEAT_BIT       = 117;

  // Ring node of each partition
  localparam int NODE_OF_PART [4] = '{1, 4, 2, 3};

  // Ring registers
  localparam int REG_CTRL    = 0;
  localparam int REG_STATUS  = 1;
  localparam int REG_BIST_LO = 2;
  localparam int REG_BIST_HI = 3;
  localparam int REG_FAIL    = 0;
  localparam int CTRL_RESET  = 8'h02;
  localparam int STATUS_IDLE = 8'h08;
  localparam int STATUS_BUSY = 8'h0A;
  localparam int STATUS_DONE = 8'h09;
  localparam int RING_PROBES = 8;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic                  clk        = 1'b0;
  // Both resets start high and fall at time zero, so that the asynchronous
  // set of each reset synchronizer sees an edge, as at power-up, before
  // the first clock edge.
  logic                  rst_n      = 1'b1;
  logic [255:0]          in_data    = '0;
  logic                  in_kind    = 1'b0;
  logic                  in_first   = 1'b0;
  logic                  in_valid   = 1'b0;
  logic                  in_ready;
  logic [255:0]          out_data;
  logic [23:0]           out_side;
  logic                  out_valid;
  logic                  out_ready  = 1'b0;
  logic                  ring_clk   = 1'b0;
  logic                  ring_rst_n = 1'b1;
  logic [7:0]            ring_in    = '0;
  logic [7:0]            ring_out;
  logic                  scan_en    = 1'b0;
  logic                  test_mode  = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in    = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  alcyone_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_kind    (in_kind),
    .in_first   (in_first),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_side   (out_side),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  int unsigned seed;

  initial begin
    period_ns = 0.851;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  // Clocks
  // The high phase is rounded to the time precision and the low phase takes
  // the rest, so the period stays exact where half of it is not.
  initial begin
    real high_ns;
    #(period_ns);
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Core-side state
  // --------------------------------------------------------------------------

  int           cycle          = 0;
  int           in_ptr         = 0;
  int           in_limit       = 0;
  int           exp_ptr        = 0;
  bit           driver_enable  = 0;
  bit           accepted       = 0;
  bit           judging        = 0;
  int           reset_cycle    = 0;
  int           release_cycle  = -1;
  int           first_ready    = -1;
  int           last_ready_low = 0;
  int           last_accept    = -1;
  int           last_of_kind [2] = '{-1, -1};
  int           worst_latency  = -1;
  int           worst_channel  = -1;
  bit           held_valid     = 0;
  bit           shifting       = 0;
  int           stall_cycles   = 0;
  logic [279:0] held_beat;

  int           ring_cycle       = 0;
  int           ring_reset_cycle = 0;
  logic [7:0]   ring_seen [256];

  // --------------------------------------------------------------------------
  // Tables and the run's script
  // --------------------------------------------------------------------------

  logic [257:0] beat_table   [BEAT_TABLE_MAX];
  logic [279:0] expect_table [EXPECT_TABLE_MAX];
  logic [159:0] script       [SCRIPT_MAX];

  int in_seq       [SEQUENCE_MAX];
  int exp_seq      [SEQUENCE_MAX];
  int exp_src      [SEQUENCE_MAX];
  int accept_cycle [SEQUENCE_MAX];
  bit accept_alone [SEQUENCE_MAX];
  int out_latency  [SEQUENCE_MAX];
  bit out_alone    [SEQUENCE_MAX];
  int match_cycle  [SEQUENCE_MAX];

  int phase_arg     [PHASE_MAX];
  int phase_in_end  [PHASE_MAX];
  int phase_exp_end [PHASE_MAX];
  int phases;
  int in_total;
  int exp_total;

  task automatic load_case();
    int op;
    int a;
    int b;
    int c;
    int d;
    bit ended;
    for (int i = 0; i < SCRIPT_MAX; i++) begin
      script[i] = '0;
    end
    $readmemh({CASE_DIR, "beats.hex"}, beat_table);
    $readmemh({CASE_DIR, "expect.hex"}, expect_table);
    $readmemh({CASE_DIR, test_name, ".hex"}, script);
    in_total = 0;
    exp_total = 0;
    phases = 0;
    ended = 0;
    for (int i = 0; i < SCRIPT_MAX && !ended; i++) begin
      op = script[i][159:128];
      a = script[i][127:96];
      b = script[i][95:64];
      c = script[i][63:32];
      d = script[i][31:0];
      case (op)
        OP_SEND: begin
          for (int k = 0; k < b; k++) begin
            in_seq[in_total] = a + k;
            in_total++;
          end
        end
        OP_EXPECT: begin
          for (int k = 0; k < b; k++) begin
            exp_seq[exp_total] = a + k;
            exp_src[exp_total] = c + d * k;
            exp_total++;
          end
        end
        OP_PHASE: begin
          if (b != in_total || c != exp_total || phases == PHASE_MAX) begin
            fail($sformatf("script %s: phase %0d does not match its sequences", test_name, phases));
          end
          phase_arg[phases] = a;
          phase_in_end[phases] = b;
          phase_exp_end[phases] = c;
          phases++;
        end
        OP_END: begin
          if (a != in_total || b != exp_total) begin
            fail($sformatf("script %s: totals do not match", test_name));
          end
          ended = 1;
        end
        default: begin
          fail($sformatf("script %s: entry %0d has no operation (missing or short file)", test_name, i));
        end
      endcase
    end
    if (!ended || phases == 0) begin
      fail($sformatf("script %s has no end", test_name));
    end
    for (int i = 0; i < in_total; i++) begin
      accept_cycle[i] = -1;
    end
    for (int i = 0; i < exp_total; i++) begin
      match_cycle[i] = -1;
      out_latency[i] = -1;
    end
    $display("run %s: %0d input beats, %0d expected output beats, %0d phases",
             test_name, in_total, exp_total, phases);
  endtask

  function automatic int phase_in_start(int k);
    return (k == 0) ? 0 : phase_in_end[k - 1];
  endfunction

  function automatic int phase_exp_start(int k);
    return (k == 0) ? 0 : phase_exp_end[k - 1];
  endfunction

  // --------------------------------------------------------------------------
  // Ending a run
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s at %0.3f ns, cycle %0d", test_name, message, $realtime, cycle);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Pacing
  // --------------------------------------------------------------------------

  int unsigned random_state;
  int          gap_percent       = 0;
  int          out_ready_mode    = 0;
  int          out_ready_percent = 100;

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Input driver, on the falling edge
  // --------------------------------------------------------------------------

  always @(negedge clk) begin
    if (!driver_enable) begin
      in_valid = 1'b0;
    end else if (in_valid && !accepted) begin
      in_valid = 1'b1;
    end else if (in_ptr < in_limit && !chance(gap_percent)) begin
      {in_first, in_kind, in_data} = beat_table[in_seq[in_ptr]];
      in_valid = 1'b1;
    end else begin
      in_valid = 1'b0;
    end

    case (out_ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_RANDOM: out_ready = chance(out_ready_percent);
      default: out_ready = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Monitor and scoreboard, on the rising edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    accepted = 1'b0;

    if (shifting) begin
      held_valid = 0;
    end else if (!rst_n) begin
      if (cycle - reset_cycle >= RESET_SETTLE) begin
        judging = 1'b1;
        if (in_ready !== 1'b0) begin
          fail($sformatf("in_ready is %b while the core reset is asserted", in_ready));
        end
        if (out_valid !== 1'b0) begin
          fail($sformatf("out_valid is %b while the core reset is asserted", out_valid));
        end
      end
      held_valid = 0;
    end else if (judging) begin
      if (release_cycle >= 0 && in_ready === 1'b1) begin
        if (cycle - release_cycle != CORE_FIRST_ACCESS) begin
          fail($sformatf("in_ready rose %0d cycles after the core reset ended, want %0d",
                         cycle - release_cycle, CORE_FIRST_ACCESS));
        end
        $display("FIGURE reset_release_cycles %0d", cycle - release_cycle);
        first_ready = cycle;
        release_cycle = -1;
      end
      if (in_valid && in_ready === 1'bx) begin
        fail("in_ready unknown while a beat is offered");
      end
      if (out_valid === 1'bx) begin
        fail("out_valid unknown");
      end

      // input transfer
      if (in_valid && in_ready === 1'b1) begin
        if (in_ptr >= in_limit) begin
          fail("beat accepted beyond the offered sequence");
        end
        accept_cycle[in_ptr] = cycle;
        accept_alone[in_ptr] = (last_of_kind[in_kind] < reset_cycle
                                || cycle - last_of_kind[in_kind] >= ISOLATION_CYCLES)
                               && (exp_ptr >= exp_total || exp_src[exp_ptr] >= in_ptr);
        last_of_kind[in_kind] = cycle;
        last_accept = cycle;
        in_ptr++;
        accepted = 1'b1;
      end
      if (in_valid && in_ready === 1'b0) begin
        stall_cycles++;
      end

      // output must hold while not taken
      if (held_valid) begin
        if (out_valid !== 1'b1 || {out_side, out_data} !== held_beat) begin
          fail($sformatf("output beat changed or withdrawn before it was taken (side %h to %h)",
                         held_beat[279:256], out_side));
        end
      end
      held_valid = (out_valid === 1'b1 && !out_ready);
      held_beat = {out_side, out_data};

      // output transfer
      if (!out_ready) begin
        last_ready_low = cycle;
      end
      if (out_valid === 1'b1 && out_ready) begin
        check_output();
      end
    end
  end

  task automatic check_output();
    logic [279:0] want;
    int           source;
    int           latency;
    if (exp_ptr >= exp_total) begin
      fail($sformatf("unexpected output beat, side %h (tone %0d kind %0d order %0d first %0d)",
                     out_side, out_side[10:0], out_side[11], out_side[16:12], out_side[17]));
    end
    want = expect_table[exp_seq[exp_ptr]];
    source = exp_src[exp_ptr];
    if ({out_side, out_data} !== want) begin
      report_mismatch(want, source);
    end
    if (accept_cycle[source] < 0) begin
      fail($sformatf("output %0d arrived before its input beat %0d was accepted", exp_ptr, source));
    end
    match_cycle[exp_ptr] = cycle;
    latency = cycle - accept_cycle[source];
    out_latency[exp_ptr] = -1;
    if (last_ready_low < accept_cycle[source]) begin
      out_latency[exp_ptr] = latency;
      out_alone[exp_ptr] = want[267] ? accept_alone[source] : source > 0 && accept_alone[source - 1];
      if (want[267]) begin
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("vector of tone %0d left %0d cycles after its beat was accepted (limit %0d)",
                         want[266:256], latency, LATENCY_LIMIT));
        end
      end else if (latency > worst_channel) begin
        worst_channel = latency;
      end
    end
    exp_ptr++;
  endtask

  task automatic report_mismatch(logic [279:0] want, int source);
    logic [15:0] got_value;
    logic [15:0] want_value;
    int          shown;
    $display("mismatch at output %0d of run %s, made by input beat %0d (accepted at cycle %0d)",
             exp_ptr, test_name, source, accept_cycle[source]);
    $display("  sideband  got %h: tone %0d kind %0d order %0d first %0d spare %h",
             out_side, out_side[10:0], out_side[11], out_side[16:12], out_side[17], out_side[23:18]);
    $display("  sideband want %h: tone %0d kind %0d order %0d first %0d spare %h",
             want[279:256], want[266:256], want[267], want[272:268], want[273], want[279:274]);
    shown = 0;
    for (int v = 0; v < 16; v++) begin
      got_value = out_data[16 * v +: 16];
      want_value = want[16 * v +: 16];
      if (got_value !== want_value) begin
        if (want[267]) begin
          $display("  z[%0d] of tone %0d %s: got %0d want %0d", (v / 2) % 4,
                   want[266:256] + v / 8, (v % 2) ? "Q" : "I",
                   $signed(got_value), $signed(want_value));
        end else begin
          $display("  R value %0d (%s): got %0d want %0d", v, r_name(v),
                   $signed(got_value), $signed(want_value));
        end
        shown++;
      end
    end
    fail($sformatf("output beat %0d differs from the model in %0d values", exp_ptr, shown));
  endtask

  function automatic string r_name(int v);
    string names [16] = '{"r00", "r11", "r22", "r33", "r01 I", "r01 Q", "r02 I", "r02 Q",
                          "r03 I", "r03 Q", "r12 I", "r12 Q", "r13 I", "r13 Q", "r23 I", "r23 Q"};
    return names[v];
  endfunction

  // --------------------------------------------------------------------------
  // Core-side procedures
  // --------------------------------------------------------------------------

  // Procedures act a quarter period after the rising edge.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic wait_accepted(int position);
    int since = cycle;
    int seen = in_ptr;
    while (in_ptr < position) begin
      tick();
      if (in_ptr != seen) begin
        seen = in_ptr;
        since = cycle;
      end
      if (cycle - since > STALL_TIMEOUT) begin
        fail($sformatf("input stalled at beat %0d of %0d", in_ptr, position));
      end
    end
  endtask

  task automatic wait_outputs(int position);
    int since = cycle;
    int seen = exp_ptr;
    while (exp_ptr < position) begin
      tick();
      if (exp_ptr != seen) begin
        seen = exp_ptr;
        since = cycle;
      end
      if (cycle - since > STALL_TIMEOUT) begin
        fail($sformatf("output stalled at expected beat %0d of %0d", exp_ptr, position));
      end
    end
  endtask

  task automatic send_to(int position);
    in_limit = position;
    driver_enable = 1;
  endtask

  task automatic core_reset_start();
    rst_n = 1'b0;
    reset_cycle = cycle;
  endtask

  // Core reset in phase k: its outputs still in flight are lost, and the
  // next phase is offered from before the release, so that its first beat
  // must be taken in the first cycle in which in_ready is high.
  task automatic core_reset(int k);
    // Results of beats taken long before the reset must have arrived, so
    // that a beat lost after an earlier release shows here
    for (int i = exp_ptr; i < phase_exp_end[k]; i++) begin
      if (accept_cycle[exp_src[i]] >= 0 && cycle - accept_cycle[exp_src[i]] > RESULT_DEADLINE) begin
        fail($sformatf("output %0d of input beat %0d, accepted %0d cycles before the core reset, is missing",
                       i, exp_src[i], cycle - accept_cycle[exp_src[i]]));
      end
    end
    core_reset_start();
    tick(RESET_SETTLE + 1);
    driver_enable = 0;
    tick();
    if (exp_ptr > phase_exp_end[k]) begin
      fail("outputs of a later phase before the core reset");
    end
    $display("core reset in phase %0d after %0d of %0d beats, %0d of %0d outputs", k,
             in_ptr - phase_in_start(k), phase_in_end[k] - phase_in_start(k),
             exp_ptr - phase_exp_start(k), phase_exp_end[k] - phase_exp_start(k));
    exp_ptr = phase_exp_end[k];
    in_ptr = phase_in_end[k];
    send_to(phase_in_end[k + 1]);
    tick(RESET_HOLD);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_accepted(phase_in_end[k] + 1);
    if (accept_cycle[phase_in_end[k]] != first_ready) begin
      fail($sformatf("first beat after the core reset taken at cycle %0d, in_ready rose at %0d",
                     accept_cycle[phase_in_end[k]], first_ready));
    end
  endtask

  // The first beat of phase k+1 may wait for the drain of phase k, and no
  // longer than the last output of phase k plus DRAIN_MARGIN.
  task automatic check_switch(int k);
    int first_new = accept_cycle[phase_in_end[k]];
    int last_old = match_cycle[phase_exp_end[k] - 1];
    int gap = first_new - accept_cycle[phase_in_end[k] - 1];
    $display("FIGURE drain_gap_cycles %0d", gap);
    if (first_new > last_old + DRAIN_MARGIN) begin
      fail($sformatf("first beat of phase %0d accepted %0d cycles after the last output of phase %0d",
                     k + 1, first_new - last_old, k));
    end
  endtask

  // A word that finds its lanes idle starts on the grid at once, so it
  // takes the least latency of its kind in the run. A vector waits at most
  // one cycle for its pair's grid, and one more behind a vector of the
  // other pair that waits for its own.
  task automatic check_latency_spread(bit vector, string kind);
    int least = -1;
    int most = -1;
    for (int i = 0; i < exp_ptr; i++) begin
      if (out_latency[i] >= 0 && expect_table[exp_seq[i]][267] == vector) begin
        if (least < 0 || out_latency[i] < least) begin
          least = out_latency[i];
        end
        if (out_latency[i] > most) begin
          most = out_latency[i];
        end
      end
    end
    for (int i = 0; i < exp_ptr; i++) begin
      if (out_latency[i] > least && out_alone[i] && expect_table[exp_seq[i]][267] == vector) begin
        fail($sformatf("%s output %0d after idle lanes took %0d cycles, where the least in the run is %0d",
                       kind, i, out_latency[i], least));
      end
    end
    if (vector && most > least + VECTOR_GRID_WAIT) begin
      fail($sformatf("vector latency spreads from %0d to %0d cycles", least, most));
    end
  endtask

  // With no tone in flight, no credit out and no self-test, every partition
  // clock gate is closed while gate_en is set and open while it is clear,
  // and no macro is enabled, because no output could use what it reads.
  // The watch starts IDLE_SETTLE cycles into the idle span, once the last
  // credit has come home and the gate enables have passed their registers.
  task automatic check_idle(bit gate_enabled, int cycles);
    int    want_edges;
    string first;
    if (in_ptr != in_limit || (exp_ptr < exp_total && exp_src[exp_ptr] < in_ptr)) begin
      fail("idle check with beats in flight");
    end
    tick(IDLE_SETTLE);
    qrd_fault_pkg::watch_clear();
    tick(cycles - IDLE_SETTLE);
    $display("idle core with gate_en %0d for %0d cycles: %0d macro clock edges, %0d enabled",
             gate_enabled, cycles - IDLE_SETTLE, qrd_fault_pkg::watch_edges,
             qrd_fault_pkg::watch_enabled);
    if (qrd_fault_pkg::watch_macros == 0) begin
      fail("no macro model reports its pins");
    end
    want_edges = gate_enabled ? 0 : qrd_fault_pkg::watch_macros * (cycles - IDLE_SETTLE);
    if (qrd_fault_pkg::watch_edges != want_edges) begin
      first = "";
      if (qrd_fault_pkg::watch_edges > 0) begin
        first = {" (first ", qrd_fault_pkg::watch_clocked_path, ")"};
      end
      fail($sformatf("idle core with gate_en %0d: %0d macro clock edges in %0d cycles, want %0d%s",
                     gate_enabled, qrd_fault_pkg::watch_edges, cycles - IDLE_SETTLE, want_edges, first));
    end
    if (qrd_fault_pkg::watch_enabled != 0) begin
      fail($sformatf("idle core: ce_in not low at %0d macro clock edges (first %s)",
                     qrd_fault_pkg::watch_enabled, qrd_fault_pkg::watch_enabled_path));
    end
  endtask

  task automatic finish_run();
    wait_accepted(in_total);
    wait_outputs(exp_total);
    tick(64);
    if (exp_ptr != exp_total) begin
      fail("output count differs from the model");
    end
    check_latency_spread(1'b1, "vector");
    check_latency_spread(1'b0, "matrix");
    if (worst_latency >= 0) begin
      $display("FIGURE vector_latency_cycles %0d", worst_latency);
    end
    if (worst_channel >= 0) begin
      $display("FIGURE channel_latency_cycles %0d", worst_channel);
    end
    $display("run %s: %0d input beats accepted, %0d output beats checked, %0d cycles",
             test_name, in_ptr, exp_ptr, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_seen[ring_cycle % 256] = ring_out;
    if (!ring_rst_n && ring_cycle - ring_reset_cycle >= RING_RESET_SETTLE && ring_out !== 8'h00) begin
      fail($sformatf("ring_out is %h during the ring reset", ring_out));
    end
  end

  task automatic ring_tick(int count = 1);
    repeat (count) begin
      @(posedge ring_clk);
      #1.0;
    end
  endtask

  function automatic logic [7:0] ring_command(bit write, int node, int register);
    return {1'b1, write, node[2:0], register[2:0]};
  endfunction

  // One command: the value read back, or -1 where the command did not return.
  task automatic ring_access(input bit write, input int node, input int register,
                             input logic [7:0] data, output int value);
    int          start;
    logic [7:0]  command;
    command = ring_command(write, node, register);
    ring_tick();
    start = ring_cycle;
    ring_in = command;
    ring_tick();
    ring_in = data;
    ring_tick();
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 1);
    value = -1;
    if (ring_seen[(start + RING_LATENCY + 1) % 256] === command) begin
      value = ring_seen[(start + RING_LATENCY + 2) % 256];
    end else begin
      for (int late = 1; late <= RING_LATENCY + 3; late++) begin
        if (ring_seen[(start + late) % 256] === command) begin
          $display("ring command %h came back after %0d cycles", command, late - 1);
        end
      end
    end
  endtask

  task automatic ring_read(int node, int register, output int value);
    ring_access(0, node, register, 8'h00, value);
    if (value < 0) begin
      fail($sformatf("ring read of node %0d register %0d did not come back after %0d cycles",
                     node, register, RING_LATENCY));
    end
  endtask

  task automatic ring_write(int node, int register, logic [7:0] data);
    int value;
    ring_access(1, node, register, data, value);
    if (value < 0) begin
      fail($sformatf("ring write of node %0d register %0d did not come back", node, register));
    end
  endtask

  task automatic expect_register(int node, int register, int want, string name);
    int value;
    ring_read(node, register, value);
    if (value !== want) begin
      fail($sformatf("%s (node %0d register %0d) reads %h, want %h", name, node, register, value, want));
    end
  endtask

  task automatic check_fail_flags(int partition, int flags);
    for (int p = 0; p < 4; p++) begin
      expect_register(NODE_OF_PART[p], REG_FAIL, (p == partition) ? flags : 0,
                      $sformatf("FAIL of partition %0d", p));
    end
  endtask

  // Request a self-test and wait for bist_done. No beat may be accepted
  // between the starts of the first and the last read that show bist_busy,
  // because the status reaches the ring through a synchronizer.
  task automatic self_test(output int cycles);
    int status;
    int blocked_at = -1;
    int low;
    int high;
    int polls = 0;
    int snapshot;
    ring_write(0, REG_CTRL, 8'h03);
    do begin
      snapshot = in_ptr;
      ring_read(0, REG_STATUS, status);
      polls++;
      if (status[1] && !status[0]) begin
        if (blocked_at < 0) begin
          blocked_at = snapshot;
        end else if (snapshot != blocked_at) begin
          fail("a beat was accepted while the self-test was busy");
        end
      end
      if (polls > 2000) begin
        fail("self-test did not finish");
      end
    end while (!status[0]);
    if (blocked_at < 0) begin
      fail("bist_busy was never seen");
    end
    ring_read(0, REG_BIST_LO, low);
    ring_read(0, REG_BIST_HI, high);
    cycles = high * 256 + low;
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_LIMIT) begin
      fail($sformatf("self-test took %0d cycles (limit %0d)", cycles, BIST_LIMIT));
    end
    if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARCH_OVERHEAD) begin
      fail($sformatf("self-test took %0d cycles, where March C- over two backgrounds needs %0d and at most %0d more",
                     cycles, MARCH_CYCLES, MARCH_OVERHEAD));
    end
  endtask

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------

  task automatic start_up();
    random_state = seed * 32'h9E3779B9 + 32'h1234567;
    if (random_state == 0) begin
      random_state = 1;
    end
    load_case();
    out_ready_mode = READY_HIGH;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tick(ASSERT_HOLD);
    $asserton(0, alcyone_tb.dut);
    tick(40 - ASSERT_HOLD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    tick(RELEASE_LIMIT);
    if (release_cycle >= 0) begin
      fail("in_ready did not rise after the power-up reset");
    end
    ring_tick(4);
  endtask

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    fail("watchdog");
  end

  // The design's assertions are held off from power-up until the first
  // reset has passed the synchronizers and the reset pipeline registers,
  // because from a random start state those registers can read released
  // at the first edges (gate-level run from seed 3, qrd_in_port.sv).
  initial begin
    $assertoff(0, alcyone_tb.dut);
  end

  initial begin
    #(period_ns / 8.0);
    start_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset_channel": run_reset_channel();
      "reset_data": run_reset_data();
      "ring_reset": run_ring_reset();
      "data_after_channel": run_data_after_channel();
      "channel_after_data": run_channel_after_data();
      "extremes": run_extremes();
      "bist": run_bist();
      "stream_rules": run_stream_rules();
      "overlaps": run_overlaps();
      "pass_after_pass": run_pass_after_pass();
      default: begin
        if (test_name.substr(0, 10) == "pause_probe") begin
          run_pause_probe();
        end else begin
          fail("unknown run");
        end
      end
    endcase
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // Cycles from the first offer of a channel pass in phase k to its last
  // R. At full rate the first beat of a phase is offered in the cycle after
  // the last beat of the phase before.
  int idle_phase = 0;

  function automatic int pass_cycles(int k);
    int offered = (k == idle_phase) ? accept_cycle[phase_in_start(k)] : accept_cycle[phase_in_start(k) - 1] + 1;
    return match_cycle[phase_exp_end[k] - 1] - offered;
  endfunction

  task automatic check_pass(int k, string name);
    $display("%s: %0d cycles from the first offer to the last R", name, pass_cycles(k));
    if (pass_cycles(k) > PASS_LIMIT) begin
      fail($sformatf("%s took %0d cycles from the first offer to the last R (limit %0d)",
                     name, pass_cycles(k), PASS_LIMIT));
    end
  endtask

  // A symbol offered at full rate is taken at one beat per cycle from beat
  // 'from' of phase k on, less a few cycles at its start
  task automatic check_symbol_rate(int k, int from, string name);
    int first = phase_in_start(k) + from;
    int last = phase_in_end[k] - 1;
    int stalls = accept_cycle[last] - accept_cycle[first] - (last - first);
    $display("%s: %0d beats taken in %0d cycles, %0d cycles without a beat",
             name, last - first + 1, accept_cycle[last] - accept_cycle[first] + 1, stalls);
    if (stalls > SYMBOL_STALLS) begin
      fail($sformatf("%s: %0d cycles without a beat in %0d beats offered at full rate (limit %0d)",
                     name, stalls, last - first + 1, SYMBOL_STALLS));
    end
  endtask

  // A folded scenario starts at phase k from idle lanes, once every beat
  // before it is in and out
  task automatic next_scenario(int k);
    wait_accepted(phase_in_start(k));
    wait_outputs(phase_exp_start(k));
    tick(64);
  endtask

  // The pass of phases 4 to 8 pauses four times in its input and is not at
  // full rate, so the longest pass is taken over the passes at full rate:
  // from idle, after data, after a pass, and after the paused pass.
  task automatic run_workload();
    int passes [4] = '{0, 2, 3, 9};
    int longest;
    send_to(phase_in_end[4]);

    wait_accepted(phase_in_end[0] + 64);
    $display("FIGURE data_start_ns %0d", int'($realtime));
    wait_accepted(phase_in_end[1]);
    $display("FIGURE data_end_ns %0d", int'($realtime));
    send_pauses(4, 4);
    send_to(phase_in_end[9]);
    wait_outputs(exp_total);
    $display("FIGURE data_beats_per_cycle %0.3f",
             real'(phase_in_end[1] - phase_in_end[0])
             / real'(accept_cycle[phase_in_end[1] - 1] - accept_cycle[phase_in_end[0]] + 1));

    // Passes from idle, after data and after a pass
    longest = 0;
    foreach (passes[i]) begin
      $display("pass in phase %0d: %0d cycles from the first offer to the last R",
               passes[i], pass_cycles(passes[i]));
      if (pass_cycles(passes[i]) > longest) begin
        longest = pass_cycles(passes[i]);
      end
    end
    $display("FIGURE channel_pass_cycles %0d", longest);

    tick(64);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    check_idle(1'b1, 1024);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
  endtask

  task automatic run_backpressure();
    int hold_stalls;
    gap_percent = 25;
    out_ready_mode = READY_RANDOM;
    out_ready_percent = 65;
    send_to(phase_in_end[0]);
    wait_accepted(phase_in_end[0]);
    send_to(phase_in_end[1]);

    // Credits run out while out_ready is held low
    wait_accepted(phase_in_start(1) + 1500);
    out_ready_mode = READY_LOW;
    hold_stalls = stall_cycles;
    tick(400);
    hold_stalls = stall_cycles - hold_stalls;
    $display("FIGURE backpressure_stall_cycles %0d", hold_stalls);
    if (hold_stalls < 100) begin
      fail("in_ready stayed high with out_ready held low for 400 cycles");
    end
    out_ready_mode = READY_RANDOM;

    wait_accepted(phase_in_end[1]);
    send_to(phase_in_end[2]);
  endtask

  task automatic run_reset_channel();
    send_to(phase_in_end[0]);
    wait_accepted(phase_arg[0]);
    core_reset(0);

    wait_accepted(phase_in_start(1) + phase_arg[1]);
    core_reset(1);
    send_to(phase_in_end[4]);

    // The last reset is followed by a beat that counts
    wait_accepted(phase_in_start(4) + phase_arg[4]);
    core_reset(4);

    // Reset entered with beats on offer
    next_scenario(6);
    run_reset_entry(6);

    // Matrices alone after a reset of the idle core
    next_scenario(9);
    run_reset_alone(9);
  endtask

  task automatic run_reset_data();
    send_to(phase_in_end[1]);
    wait_accepted(phase_in_start(1) + phase_arg[1]);
    core_reset(1);
    send_to(phase_in_end[4]);

    // The last reset is followed by a beat that counts
    wait_accepted(phase_in_start(4) + phase_arg[4]);
    core_reset(4);

    // Reset pulses between two edges
    next_scenario(6);
    run_reset_pulse(6);
  endtask

  task automatic run_ring_reset();
    int value;
    int status;
    int first_good;
    int start;
    logic [7:0] probe_command [RING_PROBES];
    logic [7:0] probe_data [RING_PROBES];
    logic [7:0] probe_want [RING_PROBES];
    for (int i = 0; i < RING_PROBES; i++) begin
      probe_command[i] = ring_command(0, 0, REG_CTRL);
      probe_data[i] = 8'h00;
      probe_want[i] = CTRL_RESET;
    end
    probe_command[1] = ring_command(0, NODE_OF_PART[0], REG_FAIL);
    probe_data[1] = 8'hff;
    probe_want[1] = 8'h00;
    probe_command[2] = ring_command(0, 0, REG_STATUS);
    probe_want[2] = STATUS_IDLE;
    send_to(phase_in_end[0]);

    // Registers at their reset values
    expect_register(0, REG_CTRL, CTRL_RESET, "CTRL");
    expect_register(0, REG_BIST_LO, 0, "BIST_CYCLES_LO");
    expect_register(0, REG_BIST_HI, 0, "BIST_CYCLES_HI");
    check_fail_flags(-1, 0);
    ring_read(0, REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("STATUS %h shows a self-test before any start", status));
    end

    // Read-only and unmapped registers
    ring_write(0, REG_STATUS, 8'hFF);
    expect_register(0, REG_STATUS, status, "STATUS after a write");
    ring_write(0, 5, 8'h5A);
    expect_register(0, 5, 0, "unmapped node 0 register 5");
    ring_write(2, 3, 8'hA5);
    expect_register(2, 3, 0, "unmapped node 2 register 3");
    expect_register(6, 0, 0, "absent node 6");
    ring_write(1, REG_FAIL, 8'h3F);
    expect_register(1, REG_FAIL, 0, "FAIL after a write");

    // Configuration that the ring reset must clear
    ring_write(0, REG_CTRL, 8'h00);
    expect_register(0, REG_CTRL, 8'h00, "CTRL after a write");

    // Ring reset alone in mid-traffic
    wait_accepted(phase_in_end[0] / 2);
    ring_tick();
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    ring_tick(2 * RING_RESET_SETTLE);

    // Commands from the first ring cycle after release, one every other
    // cycle from the second. The one that enters RING_FIRST_ACCESS cycles
    // after the release is the first that every node must serve. Its FAIL
    // read carries 0xff in the data byte, so that an unserved read shows.
    ring_rst_n = 1'b1;
    start = ring_cycle;
    for (int i = 0; i < 2 * RING_PROBES; i++) begin
      ring_in = (i % 2 == 1) ? probe_command[i / 2] : (i > 0) ? probe_data[i / 2 - 1] : 8'h00;
      ring_tick();
    end
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 2);
    first_good = -1;
    for (int i = 0; i < RING_PROBES; i++) begin
      if (ring_seen[(start + 2 * i + 1 + RING_LATENCY + 1) % 256] === probe_command[i]
          && ring_seen[(start + 2 * i + 1 + RING_LATENCY + 2) % 256] === probe_want[i]) begin
        if (first_good < 0) begin
          first_good = 2 * i + 1;
        end
      end else if (first_good >= 0) begin
        fail($sformatf("ring command %0d after the ring reset was lost or read %h, want %h", i,
                       ring_seen[(start + 2 * i + 1 + RING_LATENCY + 2) % 256], probe_want[i]));
      end
    end
    $display("FIGURE ring_release_cycles %0d", first_good);
    if (first_good != RING_FIRST_ACCESS) begin
      fail($sformatf("first ring command served %0d cycles after the ring reset, want %0d",
                     first_good, RING_FIRST_ACCESS));
    end

    expect_register(0, REG_CTRL, CTRL_RESET, "CTRL after the ring reset");
    check_fail_flags(-1, 0);
    if (in_ptr >= phase_in_end[0]) begin
      fail("core traffic ended before the ring checks");
    end
  endtask

  task automatic run_data_after_channel();
    send_to(phase_in_end[1]);
    wait_outputs(phase_exp_end[1]);
    check_switch(0);

    // Stray beat behind a pass, then symbol rates
    next_scenario(2);
    run_stray_after_pass(2);
    next_scenario(5);
    run_symbol_rate(5);
  endtask

  task automatic run_channel_after_data();
    send_to(phase_in_end[3]);
    wait_outputs(phase_exp_end[3]);
    check_switch(0);
    check_switch(1);

    // Passes from idle and behind data
    next_scenario(4);
    run_pass_after_data(4);
  endtask

  // The sign-off keeps the last value of a figure in a run, so the count of
  // the clean self-test is printed again after the faulty one.
  task automatic run_bist();
    int clean_cycles;
    run_bist_clean(clean_cycles);
    next_scenario(5);
    run_bist_fault(5);
    next_scenario(8);
    run_bist_repeat(8);
    next_scenario(12);
    run_bist_pulse(12);
    $display("FIGURE bist_cycles %0d", clean_cycles);
  endtask

  // A self-test that starts on an idle core takes exactly 5,134 cycles and
  // a drain of one. A count that is off shows a step of the controller that
  // is too long or too short.
  task automatic check_idle_count(int cycles, string name);
    if (cycles != BIST_IDLE_CYCLES) begin
      fail($sformatf("%s from an idle core took %0d cycles, want %0d", name, cycles,
                     BIST_IDLE_CYCLES));
    end
  endtask

  task automatic run_bist_clean(output int cycles);
    send_to(phase_in_end[1]);
    wait_outputs(phase_exp_end[1]);
    tick(16);
    self_test(cycles);
    check_idle_count(cycles, "clean self-test");
    check_fail_flags(-1, 0);
    ring_write(0, REG_CTRL, CTRL_RESET);
    send_to(phase_in_end[4]);
  endtask

  task automatic run_bist_fault(int base);
    int cycles;
    int status;
    int polls;
    int gap_position;
    int low_run;
    send_to(phase_in_end[base + 1]);
    wait_accepted(phase_in_start(base + 1) + phase_arg[base + 1]);

    fork
      self_test(cycles);
      begin
        // The fault goes in once in_ready has stayed low for 16 cycles, after
        // the factor-store reads of the last vectors and before the march.
        low_run = 0;
        while (low_run < 16) begin
          tick();
          low_run = (in_valid && !accepted) ? low_run + 1 : 0;
        end
        gap_position = in_ptr;
        qrd_fault_pkg::fault_prefix = "alcyone_tb.dut.";
        qrd_fault_pkg::fault_block  = $sformatf("u_part%0d", FAULT_PARTITION);
        qrd_fault_pkg::fault_suffix = $sformatf("g_bank[%0d].g_slice[%0d].u_sram.u_macro",
                                                FAULT_BANK, FAULT_SLICE);
        qrd_fault_pkg::fault_bit = FAULT_BIT;
        qrd_fault_pkg::fault_value = 1'b1;
        qrd_fault_pkg::fault_enable = 1'b1;
        wait_outputs(phase_exp_start(base + 1));
        while (exp_ptr < phase_exp_end[base + 1] && exp_src[exp_ptr] < gap_position) begin
          tick();
          if (cycle - last_accept > STALL_TIMEOUT) begin
            fail("results accepted before the self-test did not drain");
          end
        end
        $display("self-test request took effect after %0d data beats, %0d vectors out",
                 gap_position - phase_in_start(base + 1), exp_ptr - phase_exp_start(base + 1));
        exp_ptr = phase_exp_end[base + 1];
      end
    join
    check_fail_flags(FAULT_PARTITION, 1 << (3 * FAULT_BANK + FAULT_SLICE));

    // Core reset alone in a second self-test, with bist_start left set
    wait_accepted(phase_in_end[base + 1]);
    ring_write(0, REG_CTRL, CTRL_RESET);
    ring_write(0, REG_CTRL, 8'h03);
    polls = 0;
    do begin
      ring_read(0, REG_STATUS, status);
      polls++;
      if (polls > 20) begin
        fail("the second self-test did not start");
      end
    end while (!status[1]);
    tick(600);
    core_reset(base + 1);
    qrd_fault_pkg::fault_enable = 1'b0;
    fork
      begin
        repeat (40) begin
          ring_read(0, REG_STATUS, status);
          if (status[1:0] != 2'b00) begin
            fail($sformatf("STATUS %h after a core reset in a self-test with bist_start set", status));
          end
        end
        check_fail_flags(-1, 0);
      end
      wait_accepted(phase_in_end[base + 2]);
    join
    ring_write(0, REG_CTRL, CTRL_RESET);
  endtask

  task automatic run_stream_rules();
    send_to(phase_in_end[2]);
    wait_outputs(phase_exp_end[2]);

    // Results must not depend on gate_en
    ring_write(0, REG_CTRL, 8'h00);
    check_idle(1'b0, 128);
    send_to(phase_in_end[3]);
    wait_outputs(phase_exp_end[3]);
    ring_write(0, REG_CTRL, CTRL_RESET);
    check_idle(1'b1, 300);
    send_to(phase_in_end[4]);
    wait_outputs(phase_exp_end[4]);

    send_sparse_data(phase_in_end[5]);
    wait_outputs(phase_exp_end[5]);
    send_sparse_tones(phase_in_end[6]);

    // Restarts behind a short symbol
    next_scenario(7);
    run_restart_latency(7);
  endtask

  // Vectors alone or in short bursts, one beat at a time
  task automatic send_sparse_data(int position);
    for (int k = in_ptr + 1; k <= position; k++) begin
      send_to(k);
      wait_accepted(k);
      tick(next_random() % SPARSE_DATA_SPREAD);
    end
  endtask

  // Matrices reach each partition 40 to 200 cycles apart, at every phase
  // of its start grid
  task automatic send_sparse_tones(int position);
    for (int k = in_ptr + 2; k <= position; k += 2) begin
      send_to(k);
      wait_accepted(k);
      tick(SPARSE_TONE_GAP + next_random() % SPARSE_TONE_SPREAD);
    end
  endtask

  // --------------------------------------------------------------------------
  // Defined cases, value ranges and the scan hold
  // --------------------------------------------------------------------------

  // The pass of set E follows the data symbol of set X at once, and its
  // data symbol waits for the last R so that the read count sees no write.
  task automatic run_extremes();
    send_to(phase_in_end[2]);
    wait_outputs(phase_exp_end[2]);
    tick(IDLE_SETTLE);
    qrd_fault_pkg::watch_clear();
    send_to(phase_in_end[3]);
    wait_outputs(phase_exp_end[3]);
    tick(IDLE_SETTLE);
    check_reads(phase_in_end[3] - phase_in_end[2]);

    send_to(phase_in_end[4]);
    wait_accepted(phase_in_start(4) + phase_arg[4]);
    check_scan_hold(4);
    send_to(phase_in_end[5]);
  endtask

  // A data symbol reads each tone's record once, from the three macros of
  // one bank, and enables no other macro.
  task automatic check_reads(int beats);
    int want;
    want = 2 * beats * RECORD_SLICES;
    $display("data symbol of %0d beats: %0d macro clock edges, %0d enabled",
             beats, qrd_fault_pkg::watch_edges, qrd_fault_pkg::watch_enabled);
    if (qrd_fault_pkg::watch_enabled != want) begin
      fail($sformatf("a data symbol of %0d beats enabled macros at %0d clock edges, want %0d",
                     beats, qrd_fault_pkg::watch_enabled, want));
    end
  endtask

  // While scan_en is high no macro may be enabled, so that the words that a
  // capture sequence reads after a shift are those written before it. The
  // hold starts in the middle of a data symbol, where every partition reads
  // its records. On a netlist the chains shift, so the core is not judged
  // until both resets have been applied as at power-up, and the rest of
  // phase k is lost. For the same reason the RTL's concurrent assertions
  // are off from the hold until both resets have been held: at gate level
  // the level under test shifts its chains, and the RTL of the other level
  // sees shifted values on its ports (the gate-level check of the top
  // failed the partition's vector_interval there). They are on again
  // after both resets have been held for SCAN_RESET_CYCLES, before release.
  task automatic check_scan_hold(int k);
    int edges;
    int enabled;
    string first;
    shifting = 1;
    $assertoff;
    scan_en = 1'b1;
    qrd_fault_pkg::watch_clear();
    tick(SCAN_HOLD_CYCLES);
    edges = qrd_fault_pkg::watch_edges;
    enabled = qrd_fault_pkg::watch_enabled;
    first = qrd_fault_pkg::watch_enabled_path;
    scan_en = 1'b0;
    $display("scan hold for %0d cycles after %0d of %0d beats: %0d macro clock edges, %0d enabled",
             SCAN_HOLD_CYCLES, in_ptr - phase_in_start(k), phase_in_end[k] - phase_in_start(k),
             edges, enabled);
    if (enabled != 0) begin
      fail($sformatf("scan hold: ce_in not low at %0d macro clock edges while scan_en was high (first %s)",
                     enabled, first));
    end

    driver_enable = 0;
    tick();
    core_reset_start();
    ring_rst_n = 1'b0;
    ring_reset_cycle = ring_cycle;
    shifting = 0;
    tick(SCAN_RESET_CYCLES);
    $asserton;
    exp_ptr = phase_exp_end[k];
    in_ptr = phase_in_end[k];
    send_to(phase_in_end[k + 1]);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    wait_accepted(phase_in_end[k] + 1);
  endtask

  // --------------------------------------------------------------------------
  // Requests that meet on one resource
  // --------------------------------------------------------------------------

  task automatic run_overlaps();
    int low_run;
    int since;
    send_to(phase_in_end[1]);

    // out_ready low while the drain gap after a channel pass runs
    wait_accepted(phase_in_end[0] - OVERLAP_LEAD);
    out_ready_mode = READY_LOW;
    wait_accepted(phase_in_end[0]);
    tick(OVERLAP_HOLD);
    if (in_ptr != phase_in_end[0]) begin
      fail("a data beat was taken while out_ready held back results of the channel pass");
    end
    out_ready_mode = READY_HIGH;
    wait_accepted(phase_in_end[0] + 1);
    $display("drain gap with out_ready low: first data beat taken %0d cycles after the last channel beat",
             accept_cycle[phase_in_end[0]] - accept_cycle[phase_in_end[0] - 1]);

    // A channel pass behind vector words that wait for out_ready
    send_to(phase_in_end[4]);
    wait_accepted(phase_in_end[1] - OVERLAP_TAIL);
    out_ready_mode = READY_LOW;
    wait_accepted(phase_in_end[1] + 1);
    if (accept_cycle[phase_in_end[1]] != accept_cycle[phase_in_end[1] - 1] + 1) begin
      fail($sformatf("first channel beat taken %0d cycles after the last data beat, want 1",
                     accept_cycle[phase_in_end[1]] - accept_cycle[phase_in_end[1] - 1]));
    end
    if (exp_ptr >= phase_exp_end[1]) begin
      fail("no vector word was left waiting when the channel pass began");
    end
    tick(OVERLAP_HOLD);
    out_ready_mode = READY_HIGH;

    // Self-test in mid-pass at full rate, with ring traffic during it
    wait_accepted(phase_in_end[2]);
    overlap_self_test(1'b0);

    // Self-test requested while back-pressure holds the input
    wait_accepted(phase_in_end[3]);
    out_ready_mode = READY_LOW;
    low_run = 0;
    since = cycle;
    while (low_run < BACKPRESSURE_STALL) begin
      tick();
      low_run = (in_valid && !accepted) ? low_run + 1 : 0;
      if (cycle - since > STALL_TIMEOUT) begin
        fail("in_ready stayed high with out_ready held low");
      end
    end
    overlap_self_test(1'b1);
    send_to(phase_in_end[5]);
  endtask

  int overlap_cycles = 0;

  // Self-test from a request in mid-traffic. The count is 5,134 cycles plus
  // the drain, which ends before the last result of the beats taken so far
  // leaves the block and, under back-pressure, not before out_ready returns.
  task automatic overlap_self_test(bit backpressure);
    int status;
    int requested;
    int released;
    int blocked_at;
    int snapshot;
    int last_out;
    int polls;
    int low;
    int high;
    int cycles;
    int least;
    int most;

    requested = cycle;
    ring_write(0, REG_CTRL, 8'h03);
    polls = 0;
    do begin
      ring_read(0, REG_STATUS, status);
      polls++;
      if (polls > 20) begin
        fail("the self-test did not start");
      end
    end while (!status[1]);
    blocked_at = in_ptr;

    // The counts keep the previous test's value while a test runs
    ring_read(0, REG_BIST_LO, low);
    ring_read(0, REG_BIST_HI, high);
    if (high * 256 + low != overlap_cycles) begin
      fail($sformatf("cycle count reads %0d during a self-test, want the previous %0d",
                     high * 256 + low, overlap_cycles));
    end

    if (backpressure) begin
      tick(OVERLAP_HOLD);
      ring_read(0, REG_STATUS, status);
      if (status[1:0] != 2'b10) begin
        fail($sformatf("STATUS %h while back-pressure holds the self-test's drain", status));
      end
      out_ready_mode = READY_HIGH;
      released = cycle;
    end else begin
      // A start bit that rises during the test must start nothing
      ring_write(0, REG_CTRL, 8'h01);
      expect_register(0, REG_CTRL, 8'h01, "CTRL written during a self-test");
      ring_write(0, REG_STATUS, 8'hff);
      ring_write(1, REG_FAIL, 8'hff);
      expect_register(1, REG_FAIL, 0, "FAIL written during a self-test");
      ring_tick();
      ring_rst_n = 1'b0;
      ring_reset_cycle = ring_cycle;
      ring_tick(2 * RING_RESET_SETTLE);
      ring_rst_n = 1'b1;
      ring_tick(2 * RING_FIRST_ACCESS);
      expect_register(0, REG_CTRL, CTRL_RESET, "CTRL after a ring reset in a self-test");
      ring_read(0, REG_STATUS, status);
      if (status[1:0] != 2'b10) begin
        fail($sformatf("STATUS %h after a ring reset in a self-test", status));
      end
      ring_write(0, REG_CTRL, 8'h03);
    end

    polls = 0;
    do begin
      snapshot = in_ptr;
      ring_read(0, REG_STATUS, status);
      polls++;
      if (status[1] && snapshot != blocked_at) begin
        fail("a beat was accepted while the self-test was busy");
      end
      if (polls > 2000) begin
        fail("self-test did not finish");
      end
    end while (!status[0]);

    ring_read(0, REG_BIST_LO, low);
    ring_read(0, REG_BIST_HI, high);
    cycles = high * 256 + low;
    last_out = -1;
    for (int i = 0; i < exp_ptr; i++) begin
      if (exp_src[i] < blocked_at && match_cycle[i] > last_out) begin
        last_out = match_cycle[i];
      end
    end
    least = MARCH_CYCLES + BIST_STEPS + 1;
    if (backpressure) begin
      least = MARCH_CYCLES + BIST_STEPS + released - requested - REQUEST_DELAY;
    end
    most = MARCH_CYCLES + BIST_STEPS + last_out - requested;
    overlap_cycles = cycles;
    $display("FIGURE overlap_bist_cycles %0d", cycles);
    $display("self-test %0s after %0d beats: %0d cycles, bounds %0d to %0d",
             backpressure ? "under back-pressure" : "in mid-pass", blocked_at, cycles, least, most);
    if (cycles < least || cycles > most) begin
      fail($sformatf("self-test took %0d cycles, outside %0d to %0d", cycles, least, most));
    end

    if (!backpressure) begin
      repeat (RING_PROBES) begin
        ring_read(0, REG_STATUS, status);
        if (status[1:0] != 2'b01) begin
          fail($sformatf("STATUS %h: the start written during the self-test ran after it", status));
        end
      end
    end
    check_fail_flags(-1, 0);
    ring_write(0, REG_CTRL, CTRL_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Core reset entry and pulses that span no clock edge
  // --------------------------------------------------------------------------

  // The beat on offer when rst_n falls stays offered, and from the second
  // edge after the fall no beat may be taken until the release sequence
  // takes it at CORE_FIRST_ACCESS. Values are sampled between the falling
  // and the rising edge, where they are stable.
  task automatic watch_reset_entry();
    for (int edge_index = 1; edge_index <= RESET_SETTLE; edge_index++) begin
      @(negedge clk);
      #(period_ns / 4.0);
      if (edge_index == ENTRY_EDGE && in_valid !== 1'b1) begin
        fail("no beat offered at the second edge after rst_n fell");
      end
      if (edge_index >= ENTRY_EDGE && in_valid && in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b with a beat offered at edge %0d after rst_n fell",
                       in_ready, edge_index));
      end
    end
  endtask

  task automatic run_reset_entry(int base);
    send_to(phase_in_end[base]);
    wait_accepted(phase_in_start(base) + phase_arg[base]);
    fork
      watch_reset_entry();
    join_none
    core_reset(base);
    send_to(phase_in_end[base + 2]);
  endtask

  // Pulse on rst_n after the falling edge of clk and before the next rising
  // edge. Outputs of phase k up to the second edge after it are still
  // checked, the rest of phase k is lost, and the next phase must be taken
  // at edge CORE_FIRST_ACCESS of the release sequence.
  task automatic reset_pulse(int k, real width_ns);
    if (PULSE_LEAD_NS + width_ns >= period_ns / 2.0) begin
      fail($sformatf("a pulse of %0.3f ns does not fit in the low phase of clk", width_ns));
    end
    @(negedge clk);
    #(PULSE_LEAD_NS);
    rst_n = 1'b0;
    #(width_ns);
    rst_n = 1'b1;
    driver_enable = 0;
    tick();
    release_cycle = cycle - 1;
    tick();
    if (exp_ptr > phase_exp_end[k]) begin
      fail("outputs of a later phase before the core reset pulse");
    end
    $display("core reset pulse of %0.3f ns in phase %0d after %0d of %0d beats, %0d of %0d outputs",
             width_ns, k, in_ptr - phase_in_start(k), phase_in_end[k] - phase_in_start(k),
             exp_ptr - phase_exp_start(k), phase_exp_end[k] - phase_exp_start(k));
    exp_ptr = phase_exp_end[k];
    in_ptr = phase_in_end[k];
    send_to(phase_in_end[k + 1]);
    wait_accepted(phase_in_end[k] + 1);
    if (accept_cycle[phase_in_end[k]] != first_ready) begin
      fail($sformatf("first beat after the core reset pulse taken at cycle %0d, in_ready rose at %0d",
                     accept_cycle[phase_in_end[k]], first_ready));
    end
  endtask

  task automatic run_reset_pulse(int base);
    send_to(phase_in_end[base]);
    for (int k = base; k < base + PULSE_PHASES; k++) begin
      wait_accepted(phase_in_start(k) + phase_arg[k]);
      reset_pulse(k, ((k - base) % 2) ? PULSE_LONG_NS : PULSE_SHORT_NS);
    end
    send_to(phase_in_end[base + PULSE_PHASES + 1]);
  endtask

  // A partition's clock gate closes soon after the release, so its matrix
  // grid is still in its first cycles when its first matrix arrives. Each
  // of the first four tones follows the one before after ISOLATION_CYCLES,
  // so that the latency rule of finish_run holds the first matrix of every
  // partition to the least latency of the run. The data beat ahead of each
  // tone is discarded and only moves the cycle at which the tone arrives.
  task automatic run_reset_alone(int base);
    core_reset(base);
    for (int k = base + 2; k < base + 5; k++) begin
      wait_outputs(phase_exp_end[k - 1]);
      while (cycle - last_of_kind[KIND_CHANNEL] < ISOLATION_CYCLES) begin
        tick();
      end
      send_to(phase_in_end[k]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Symbols restarted on consecutive cycles
  // --------------------------------------------------------------------------

  // Each pattern starts with idle lanes: a short symbol, a gap of idle
  // cycles, then three symbols opened on consecutive cycles, all of whose
  // first beats go to the south pair. The short gaps and the pair that took
  // the last beat cover every phase of the pair's 2-cycle grid, and the
  // long ones the cycles in which the grid lapses after the last vector.
  // The monitor holds every vector to LATENCY_LIMIT.
  task automatic run_restart_latency(int base);
    int prefix;
    int gap;
    int worst;
    send_to(phase_in_end[base]);
    wait_outputs(phase_exp_end[base]);
    for (int k = base + 1; k < phases; k++) begin
      if (phase_in_end[k] == phase_in_start(k)) begin
        continue;
      end
      tick(IDLE_SETTLE);
      prefix = phase_arg[k] & 8'hff;
      gap = phase_arg[k] >> 8;
      send_to(phase_in_start(k) + prefix);
      wait_accepted(phase_in_start(k) + prefix);
      tick(gap);
      send_to(phase_in_end[k]);
      wait_outputs(phase_exp_end[k]);
      worst = -1;
      for (int i = phase_exp_start(k); i < phase_exp_end[k]; i++) begin
        if (out_latency[i] > worst) begin
          worst = out_latency[i];
        end
      end
      $display("restarts after a symbol of %0d beats and %0d idle cycles: worst vector latency %0d",
               prefix, gap, worst);
    end
  endtask

  // --------------------------------------------------------------------------
  // Self-test by the integration sequence
  // --------------------------------------------------------------------------

  // Steps 1 to 6 of the integration guide's self-test sequence, every
  // command in the ring cycle after the one before. The counts and the FAIL
  // registers come back in the arguments, and status_misses counts the
  // STATUS reads after the start that show neither a busy nor a done test.
  int         status_misses = 0;
  int         stream_sent_at [RING_STREAM_MAX];
  logic [7:0] stream_sent    [RING_STREAM_MAX];
  int         stream_issued  = 0;

  task automatic guide_self_test(output int cycles, output int flags [4]);
    int         checked;
    int         polls;
    int         value;
    int         last;
    bit         done_seen;
    logic [7:0] reads [6];
    reads = '{8'h82, 8'h83, 8'h88, 8'h90, 8'h98, 8'hA0};
    stream_issued = 0;
    checked = 0;
    polls = 0;
    done_seen = 1'b0;
    cycles = 0;
    flags = '{0, 0, 0, 0};

    ring_tick();
    stream_command(8'hC0, 8'h02);
    stream_command(8'hC0, 8'h03);
    while (!done_seen) begin
      stream_command(8'h81, 8'h00);
      polls++;
      if (stream_issued > RING_STREAM_MAX - 16) begin
        fail("self-test did not finish");
      end

      // Answers that have come back
      while (checked < stream_issued
             && ring_cycle >= stream_sent_at[checked] + RING_LATENCY + 2) begin
        stream_answer(checked, value);
        if (stream_sent[checked] == 8'h81 && !done_seen) begin
          if (value != STATUS_BUSY && value != STATUS_DONE) begin
            status_misses++;
            $display("STATUS read %0d after the start reads %h", checked - 1, value[7:0]);
          end
          done_seen = value[0];
        end
        checked++;
      end
    end
    foreach (reads[i]) begin
      stream_command(reads[i], 8'h00);
    end
    stream_command(8'hC0, 8'h02);
    ring_in = 8'h00;
    ring_tick(RING_LATENCY + 2);

    // Counts and FAIL, the last six reads
    last = stream_issued - 7;
    for (int i = 0; i < 6; i++) begin
      stream_answer(last + i, value);
      if (i < 2) begin
        cycles += value << (8 * i);
      end else begin
        flags[i - 2] = value;
      end
    end
    $display("self-test by the integration sequence: %0d STATUS reads, %0d cycles, FAIL %h %h %h %h",
             polls, cycles, flags[0][7:0], flags[1][7:0], flags[2][7:0], flags[3][7:0]);
  endtask

  // One command and its data byte, noting the ring cycle at which the
  // command goes out
  task automatic stream_command(logic [7:0] command, logic [7:0] data);
    stream_sent_at[stream_issued] = ring_cycle;
    stream_sent[stream_issued] = command;
    stream_issued++;
    ring_in = command;
    ring_tick();
    ring_in = data;
    ring_tick();
  endtask

  task automatic stream_answer(input int index, output int value);
    int start = stream_sent_at[index];
    if (ring_seen[(start + RING_LATENCY + 1) % 256] !== stream_sent[index]) begin
      fail($sformatf("ring command %h did not come back after %0d cycles", stream_sent[index],
                     RING_LATENCY));
    end
    value = ring_seen[(start + RING_LATENCY + 2) % 256];
  endtask

  task automatic check_guide_flags(int cycles, int flags [4], int partition, int want);
    if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARCH_OVERHEAD) begin
      fail($sformatf("self-test count reads %0d", cycles));
    end
    for (int p = 0; p < 4; p++) begin
      if (flags[NODE_OF_PART[p] - 1] != ((p == partition) ? want : 0)) begin
        fail($sformatf("FAIL of partition %0d reads %h, want %h", p,
                       flags[NODE_OF_PART[p] - 1][7:0], (p == partition) ? want[7:0] : 8'h00));
      end
    end
  endtask

  // Two self-tests by the integration sequence without a core reset between
  // them, the second with a stuck read-data bit. Its reads must show its own
  // results, not those of the first test.
  task automatic run_bist_repeat(int base);
    int cycles;
    int flags [4];
    send_to(phase_in_end[base + 1]);
    wait_outputs(phase_exp_end[base + 1]);
    tick(16);
    guide_self_test(cycles, flags);
    check_guide_flags(cycles, flags, -1, 0);
    check_idle_count(cycles, "first self-test by the integration sequence");

    qrd_fault_pkg::fault_prefix = "alcyone_tb.dut.";
    qrd_fault_pkg::fault_block  = $sformatf("u_part%0d", REPEAT_PARTITION);
    qrd_fault_pkg::fault_suffix = $sformatf("g_bank[%0d].g_slice[%0d].u_sram.u_macro",
                                            REPEAT_BANK, REPEAT_SLICE);
    qrd_fault_pkg::fault_bit = REPEAT_BIT;
    qrd_fault_pkg::fault_value = 1'b1;
    qrd_fault_pkg::fault_enable = 1'b1;
    guide_self_test(cycles, flags);
    qrd_fault_pkg::fault_enable = 1'b0;
    check_guide_flags(cycles, flags, REPEAT_PARTITION, 1 << (3 * REPEAT_BANK + REPEAT_SLICE));
    check_idle_count(cycles, "second self-test by the integration sequence");
    if (status_misses > 0) begin
      fail($sformatf("%0d STATUS reads after a start showed neither a busy nor a done test",
                     status_misses));
    end
    send_to(phase_in_end[base + 3]);
  endtask

  // A reset pulse holds each partition's reset register for two edges
  // only. It is placed in the last march element of the second background,
  // where every operation is a read whose expected word is not zero, so a
  // read slot of the compare pipeline is in flight when the reset comes.
  // The slot must go with the reset, and every FAIL register reads 0.
  task automatic run_bist_pulse(int base);
    int status;
    int polls;
    int requested;
    ring_write(0, REG_CTRL, 8'h03);
    requested = cycle;
    polls = 0;
    do begin
      ring_read(0, REG_STATUS, status);
      polls++;
      if (polls > 20) begin
        fail("the self-test to be cut by a reset pulse did not start");
      end
    end while (!status[1]);
    tick(BIST_PULSE_AT - (cycle - requested));
    reset_pulse(base, PULSE_SHORT_NS);
    ring_read(0, REG_STATUS, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("STATUS %h after a reset pulse in a self-test with bist_start set", status));
    end
    check_fail_flags(-1, 0);
    ring_write(0, REG_CTRL, CTRL_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Pass boundaries at full rate
  // --------------------------------------------------------------------------

  // A channel beat without a first flag after a full pass is discarded, and
  // the symbol behind it must still wait for the last R of the pass.
  task automatic run_stray_after_pass(int base);
    int last_channel;
    int first_data;
    int last_r;
    send_to(phase_in_end[base + 2]);
    wait_outputs(phase_exp_end[base + 2]);
    last_channel = accept_cycle[phase_in_end[base] - 1];
    first_data = accept_cycle[phase_in_end[base + 1]];
    last_r = match_cycle[phase_exp_end[base] - 1];
    $display("stray channel beat taken %0d and first data beat %0d cycles after the last channel beat, last R after %0d",
             accept_cycle[phase_in_end[base]] - last_channel, first_data - last_channel, last_r - last_channel);
    if (first_data < last_r) begin
      fail($sformatf("first data beat taken %0d cycles before the last R of the pass left",
                     last_r - first_data));
    end
    check_symbol_rate(base + 2, 0, "symbol after the stray beat");
  endtask

  task automatic run_pass_after_data(int base);
    idle_phase = base;
    send_to(phase_in_end[base + 2]);
    wait_outputs(phase_exp_end[base + 2]);
    $display("first channel beat taken %0d cycles after the last data beat",
             accept_cycle[phase_in_end[base + 1]] - accept_cycle[phase_in_end[base + 1] - 1]);
    check_pass(base, "pass from idle");
    check_pass(base + 2, "pass after data");
  endtask

  // Offers the phases up to k at full rate, holds in_valid low for the
  // pause in phase k's argument once its last beat is taken, and offers
  // the rest. The pause is measured at the port.
  // First phase of the pass that send_paused counts its beats from
  int paused_pass = -1;

  // A pause longer at the port than asked fails the run, except in the
  // pause probe, which prints the extra cycles, in which in_ready was low
  // with the beat behind the pause on offer
  bit pause_exact = 1'b1;

  task automatic send_paused(int k);
    int pause;
    int first = (paused_pass >= 0) ? paused_pass : k;
    send_to(phase_in_end[k]);
    wait_accepted(phase_in_end[k]);
    tick(phase_arg[k]);
    send_to(phase_in_end[k + 1]);
    wait_accepted(phase_in_end[k] + 1);
    pause = accept_cycle[phase_in_end[k]] - accept_cycle[phase_in_end[k] - 1] - 1;
    $display("pause of %0d cycles behind beat %0d of the pass", pause, phase_in_end[k] - phase_in_start(first));
    if (pause > phase_arg[k] && !pause_exact) begin
      $display("in_ready low for %0d cycles behind a pause of %0d", pause - phase_arg[k], phase_arg[k]);
    end else if (pause != phase_arg[k]) begin
      fail($sformatf("pause of %0d cycles at the port, want %0d", pause, phase_arg[k]));
    end
  endtask

  // Pauses behind the last beats of phases k to k + count - 1, in turn
  task automatic send_pauses(int k, int count);
    paused_pass = k;
    for (int i = 0; i < count; i++) begin
      send_paused(k + i);
    end
    paused_pass = -1;
  endtask

  // Full-rate passes behind passes whose matrices waited in the partitions,
  // from phase 'base' on: a pause before a half 0, a discarded beat, a
  // pause before a half 1
  task automatic run_pass_after_pause(int base);
    next_scenario(base);
    send_paused(base);
    send_to(phase_in_end[base + 2]);
    wait_outputs(phase_exp_end[base + 2]);
    check_pass(base + 2, "pass behind a pass that paused before a half 0");
    next_scenario(base + 3);
    send_to(phase_in_end[base + 4]);
    wait_outputs(phase_exp_end[base + 4]);
    check_pass(base + 4, "pass behind a pass that held a discarded beat");
    next_scenario(base + 5);
    send_paused(base + 5);
    send_to(phase_in_end[base + 7]);
    wait_outputs(phase_exp_end[base + 7]);
    check_pass(base + 7, "pass behind a pass that paused before a half 1");
  endtask

  task automatic run_pass_after_pass();
    send_to(phase_in_end[8]);
    wait_outputs(phase_exp_end[8]);
    $display("first beat of the second pass taken %0d cycles after the last beat of the first",
             accept_cycle[phase_in_end[0]] - accept_cycle[phase_in_end[0] - 1]);
    check_pass(0, "first pass");
    check_pass(1, "second pass");
    check_pass(4, "pass restarted after a whole matrix");
    check_pass(7, "pass restarted after a half 0");
    run_pass_after_pause(9);
    run_pass_after_pauses(17);
    // A pass restarted after its first matrix, and a symbol behind it
    next_scenario(28);
    send_to(phase_in_end[30]);
    wait_outputs(phase_exp_end[30]);
    check_pass(29, "pass restarted after one matrix");
  endtask

  // Full-rate passes behind passes whose input paused more than once close
  // together, from phase 'base' on: a pass behind two pauses, then a pass
  // behind four pauses and a pass behind that one
  task automatic run_pass_after_pauses(int base);
    next_scenario(base);
    send_pauses(base, 2);
    send_to(phase_in_end[base + 3]);
    wait_outputs(phase_exp_end[base + 3]);
    check_pass(base + 3, "pass behind a pass that paused twice");
    next_scenario(base + 4);
    send_pauses(base + 4, 4);
    send_to(phase_in_end[base + 10]);
    wait_outputs(phase_exp_end[base + 10]);
    check_pass(base + 9, "pass behind a pass that paused four times");
    check_pass(base + 10, "pass behind that pass");
  endtask

  // Cases of the pause probe (scripts/pause_probe.sh), which is not in the
  // bench list: the pauses in phase arguments, and every non-empty phase
  // whose own argument and the one before are 0 is a full-rate pass behind
  // a paused pass, whose cycles are checked
  task automatic run_pause_probe();
    pause_exact = 1'b0;
    for (int k = 0; k < phases; k++) begin
      if (phase_arg[k] > 0) begin
        send_paused(k);
      end
    end
    send_to(phase_in_end[phases - 1]);
    wait_outputs(exp_total);
    for (int k = 1; k < phases; k++) begin
      if (phase_arg[k] == 0 && phase_arg[k - 1] == 0 && phase_in_end[k] > phase_in_start(k)) begin
        check_pass(k, $sformatf("pass in phase %0d behind a paused pass", k));
      end
    end
  endtask

  // Symbols after idle lanes with a bubble behind their first beats, then a
  // symbol behind a stray channel beat after a pass. The argument of a
  // bubble phase holds the bubble (bits 15 to 8) and the beats ahead of it.
  task automatic run_symbol_rate(int base);
    int prefix;
    int gap;
    send_to(phase_in_end[base]);
    wait_outputs(phase_exp_end[base]);
    for (int k = base + 1; k < base + 3; k++) begin
      tick(IDLE_SETTLE);
      prefix = phase_arg[k] & 8'hff;
      gap = phase_arg[k] >> 8;
      send_to(phase_in_start(k) + prefix);
      wait_accepted(phase_in_start(k) + prefix);
      tick(gap);
      send_to(phase_in_end[k]);
      wait_outputs(phase_exp_end[k]);
      $display("symbol in phase %0d: beat %0d taken %0d cycles after the beat ahead of it", k - base, prefix,
               accept_cycle[phase_in_start(k) + prefix] - accept_cycle[phase_in_start(k) + prefix - 1]);
      check_symbol_rate(k, prefix, $sformatf("symbol after a bubble of %0d cycles", gap));
    end
    tick(IDLE_SETTLE);
    send_to(phase_in_end[base + 5]);
    wait_outputs(phase_exp_end[base + 5]);
    check_symbol_rate(base + 5, 0, "symbol after a pass and a stray beat");
  endtask

endmodule
