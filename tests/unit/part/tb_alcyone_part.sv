// ============================================================================
// tb_alcyone_part.sv
// Partition bench against the arithmetic model
// ============================================================================

`timescale 1ns/1ps

module tb_alcyone_part;

  import qrd_pkg::*;

  localparam int MATRICES = 64;
  localparam int VECTORS  = 128;
  localparam int MATRIX_W = 1176;
  localparam int VECTOR_W = 272;
  localparam int CREDITS  = QUEUE_DEPTH;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  logic                   rst = 1'b1;
  logic                   in_valid = 1'b0;
  logic                   in_kind = 1'b0;
  logic                   in_half = 1'b0;
  logic [TONE_W-1:0]      in_tone = '0;
  logic [BEAT_W-1:0]      in_data = '0;
  logic                   out_valid;
  logic                   out_kind;
  logic [TONE_W-1:0]      out_tone;
  logic [4:0]             out_order;
  logic [BEAT_W-1:0]      out_data;
  logic                   out_ready = 1'b1;
  logic                   ring_rst = 1'b1;
  logic [RING_W-1:0]      ring_out;
  logic [PART_CHAINS-1:0] scan_out;

  alcyone_part u_dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_kind      (in_kind),
    .in_half      (in_half),
    .in_tone      (in_tone),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_kind     (out_kind),
    .out_tone     (out_tone),
    .out_order    (out_order),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .bist_mode    (1'b0),
    .bist_clear   (1'b0),
    .bist_valid   (1'b0),
    .bist_write   (1'b0),
    .bist_addr    (8'd0),
    .bist_pattern (2'd0),
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .ring_id      (3'd1),
    .ring_in      (8'd0),
    .ring_out     (ring_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [MATRIX_W-1:0] matrix_case [MATRICES];
  logic [VECTOR_W-1:0] vector_case [VECTORS];

  initial begin
    $readmemh("tests/cases/unit/part/matrices.hex", matrix_case);
    $readmemh("tests/cases/unit/part/vectors.hex", vector_case);
  end

  // ==========================================================================
  // Cycle count, credits and scoreboard
  // ==========================================================================

  int unsigned cycle = 0;
  int          credits = CREDITS;
  int          sent_count = 0;
  int          checked_count = 0;
  int          errors = 0;
  logic        expect_kind;
  int          expect_base;
  int unsigned sent_cycle [$];
  int unsigned entered_cycle [$];
  int          latency_min;
  int          latency_max;
  int          inside_min;
  int          inside_max;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Inside latency: from the input register to the queue entry
  always @(posedge clk) begin
    if (!rst && u_dut.in_valid_q && (u_dut.in_kind_q == KIND_DATA || u_dut.in_half_q)) begin
      entered_cycle.push_back(cycle);
    end
    if (!rst && u_dut.push_valid) begin
      int span;
      span = cycle - entered_cycle.pop_front();
      inside_min = (span < inside_min) ? span : inside_min;
      inside_max = (span > inside_max) ? span : inside_max;
    end
  end

  // Lane outputs for debugging, from cycle +trace=N for 40 cycles
  int unsigned trace_from = 0;

  initial begin
    void'($value$plusargs("trace=%d", trace_from));
  end

  always @(posedge clk) begin
    if (trace_from != 0 && cycle >= trace_from && cycle < trace_from + 40) begin
      $display("%0d in %0d | %0d,%0d | %0d,%0d | %0d,%0d | %0d,%0d | %0d,%0d | %0d,%0d", cycle,
               u_dut.in_valid_q,
               u_dut.lane_re[0], u_dut.lane_im[0], u_dut.lane_re[1], u_dut.lane_im[1],
               u_dut.lane_re[2], u_dut.lane_im[2], u_dut.lane_re[3], u_dut.lane_im[3],
               u_dut.lane_re[4], u_dut.lane_im[4], u_dut.lane_re[5], u_dut.lane_im[5]);
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 5) begin
      $display("BENCH FAIL %s", text);
    end
  endtask

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      int latency;
      credits = credits + 1;
      latency = cycle - sent_cycle.pop_front();
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      if (expect_kind == KIND_CHANNEL) begin
        logic [MATRIX_W-1:0] expected;
        expected = matrix_case[(expect_base + checked_count) % MATRICES];
        if (out_kind !== KIND_CHANNEL || out_tone !== expected[512 +: TONE_W] ||
            out_order !== expected[528 +: 5] || out_data !== expected[536 +: 256]) begin
          fail($sformatf("R word %0d tone %0d: kind %0d tone %0d order %0d/%0d data %h expected %h",
                         checked_count, expected[512 +: TONE_W], out_kind, out_tone,
                         out_order, expected[528 +: 5], out_data, expected[536 +: 256]));
        end
      end else begin
        logic [VECTOR_W-1:0] expected;
        expected = vector_case[(expect_base + checked_count) % VECTORS];
        if (out_kind !== KIND_DATA || out_tone !== expected[0 +: TONE_W] ||
            out_order !== '0 || out_data !== {128'd0, expected[144 +: 128]}) begin
          fail($sformatf("z word %0d tone %0d: kind %0d tone %0d data %h expected %h",
                         checked_count, expected[0 +: TONE_W], out_kind, out_tone,
                         out_data[127:0], expected[144 +: 128]));
        end
      end
      checked_count++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int unsigned seed = 7;
  bit          random_mode = 0;

  function automatic int unsigned next_random(int unsigned limit);
    seed = seed * 1103515245 + 12345;
    return (seed >> 16) % limit;
  endfunction

  always @(posedge clk) begin
    if (random_mode) begin
      out_ready <= next_random(4) != 0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_credit();
    while (credits == 0) begin
      @(posedge clk);
    end
  endtask

  task automatic start_phase(logic kind, int base);
    expect_kind   = kind;
    expect_base   = base;
    checked_count = 0;
    latency_min   = 1 << 30;
    latency_max   = 0;
    inside_min    = 1 << 30;
    inside_max    = 0;
  endtask

  task automatic drain(int count);
    int unsigned limit;
    limit = cycle + 2000 + 20 * count;
    while (checked_count < count && cycle < limit) begin
      @(posedge clk);
    end
    if (checked_count != count) begin
      fail($sformatf("%0d results of %0d after the time limit", checked_count, count));
    end
    idle(4);
  endtask

  // A matrix sends its halves a gap apart and the next one at least 8 cycles
  // after the second half
  task automatic send_matrices(int count, int base);
    int unsigned last_second;
    last_second = 0;
    for (int n = 0; n < count; n++) begin
      logic [MATRIX_W-1:0] word;
      int gap;
      word = matrix_case[(base + n) % MATRICES];
      gap = random_mode ? 1 + next_random(7) : 1;
      wait_credit();
      while (cycle + gap < last_second + 8 || (random_mode && next_random(3) == 0)) begin
        @(posedge clk);
      end
      credits = credits - 1;
      in_valid <= 1'b1;
      in_kind  <= KIND_CHANNEL;
      in_half  <= 1'b0;
      in_tone  <= word[512 +: TONE_W];
      in_data  <= word[0 +: 256];
      @(posedge clk);
      in_valid <= 1'b0;
      repeat (gap - 1) @(posedge clk);
      in_valid <= 1'b1;
      in_half  <= 1'b1;
      in_data  <= word[256 +: 256];
      sent_cycle.push_back(cycle);
      last_second = cycle;
      @(posedge clk);
      in_valid <= 1'b0;
    end
  endtask

  task automatic send_vectors(int count, int base);
    for (int n = 0; n < count; n++) begin
      logic [VECTOR_W-1:0] word;
      word = vector_case[(base + n) % VECTORS];
      wait_credit();
      while (random_mode && next_random(3) == 0) begin
        @(posedge clk);
      end
      credits = credits - 1;
      in_valid <= 1'b1;
      in_kind  <= KIND_DATA;
      in_half  <= 1'b0;
      in_tone  <= word[0 +: TONE_W];
      in_data  <= {128'd0, word[16 +: 128]};
      sent_cycle.push_back(cycle);
      @(posedge clk);
      in_valid <= 1'b0;
      @(posedge clk);
    end
  endtask

  task automatic report(string name, int count);
    $display("FIGURE %s_port_latency_cycles %0d to %0d", name, latency_min, latency_max);
    $display("FIGURE %s_latency_cycles %0d to %0d", name, inside_min, inside_max);
    $display("%s: %0d results checked", name, count);
  endtask

  // Records written straight into the macros, for a data pass alone
  task automatic load_records();
    for (int n = 0; n < MATRICES; n++) begin
      logic [MATRIX_W-1:0] word;
      logic [8:0]          index;
      word = matrix_case[n];
      index = word[512 + 2 +: 9];
      for (int s = 0; s < SLICES; s++) begin
        if (index[8]) begin
          case (s)
            0: u_dut.u_store.g_bank[1].g_slice[0].u_sram.u_macro.memory[index[7:0]] = word[792 +: 128];
            1: u_dut.u_store.g_bank[1].g_slice[1].u_sram.u_macro.memory[index[7:0]] = word[920 +: 128];
            default: u_dut.u_store.g_bank[1].g_slice[2].u_sram.u_macro.memory[index[7:0]] = word[1048 +: 128];
          endcase
        end else begin
          case (s)
            0: u_dut.u_store.g_bank[0].g_slice[0].u_sram.u_macro.memory[index[7:0]] = word[792 +: 128];
            1: u_dut.u_store.g_bank[0].g_slice[1].u_sram.u_macro.memory[index[7:0]] = word[920 +: 128];
            default: u_dut.u_store.g_bank[0].g_slice[2].u_sram.u_macro.memory[index[7:0]] = word[1048 +: 128];
          endcase
        end
      end
    end
  endtask

  initial begin
    idle(5);
    rst <= 1'b0;
    ring_rst <= 1'b0;
    idle(3);

    if ($test$plusargs("data_only")) begin
      load_records();
      start_phase(KIND_DATA, 0);
      send_vectors(VECTORS, 0);
      drain(VECTORS);
      report("vector", VECTORS);
      random_mode = 1;
      start_phase(KIND_DATA, 0);
      send_vectors(VECTORS, 0);
      drain(VECTORS);
      report("vector_irregular", VECTORS);
      if (errors == 0 && credits == CREDITS) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL errors %0d credits %0d", errors, credits);
      end
      $finish;
    end

    // Full rate with out_ready high: values and latency
    start_phase(KIND_CHANNEL, 0);
    send_matrices(MATRICES, 0);
    drain(MATRICES);
    report("matrix", MATRICES);

    start_phase(KIND_DATA, 0);
    send_vectors(VECTORS, 0);
    drain(VECTORS);
    report("vector", VECTORS);

    // Irregular spacing and random out_ready, records written anew
    random_mode = 1;
    start_phase(KIND_CHANNEL, 0);
    send_matrices(MATRICES, 0);
    drain(MATRICES);
    report("matrix_irregular", MATRICES);

    start_phase(KIND_DATA, 0);
    send_vectors(VECTORS, 0);
    drain(VECTORS);
    report("vector_irregular", VECTORS);

    if (errors == 0 && credits == CREDITS && sent_cycle.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d credits %0d", errors, credits);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
