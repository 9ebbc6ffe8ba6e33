// ============================================================================
// reset_gate_tb.sv
// Reset testbench of both gate-level netlists
// ============================================================================

`timescale 1ns/1ps

module reset_gate_tb;

  import qrd_pkg::*;
  import qrd_arith_pkg::ORDER_W;

  localparam real CLK_NS       = 0.851;
  localparam real RING_HALF_NS = 2.0;
  localparam int  UNKNOWN_HOLD = 4;
  localparam int  CORE_HOLD    = 24;
  localparam int  RING_HOLD    = 6;
  localparam int  CHECK_CYCLES = 600;
  localparam int  READY_LIMIT  = 32;
  localparam int  RING_TRIES   = 12;
  localparam int  REPORT_LIMIT = 4;

  localparam int PART_NODE = 1;

  // Ring registers
  localparam int REG_STATUS  = 1;
  localparam int REG_BIST_LO = 2;
  localparam int REG_BIST_HI = 3;
  localparam int REG_FAIL    = 0;

  // STATUS after release: core_ready alone
  localparam logic [7:0] STATUS_RELEASED = 8'h08;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Both clocks are low from time zero. The kit's flop model turns X when D
  // changes under an unknown clock, so a clock held unknown at the start
  // would wipe the start state.
  logic clk      = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #(CLK_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Top level
  // --------------------------------------------------------------------------

  // Every input but the test pins starts unknown
  logic                  top_rst_n;
  logic                  top_ring_rst_n;
  logic [BEAT_W-1:0]     top_in_data;
  logic                  top_in_kind;
  logic                  top_in_first;
  logic                  top_in_valid;
  logic                  top_in_ready;
  logic [BEAT_W-1:0]     top_out_data;
  logic [SIDE_W-1:0]     top_out_side;
  logic                  top_out_valid;
  logic                  top_out_ready;
  logic [RING_W-1:0]     top_ring_in;
  logic [RING_W-1:0]     top_ring_out;
  logic                  top_scan_en;
  logic                  top_test_mode;
  logic [TOP_CHAINS-1:0] top_scan_in;
  logic [TOP_CHAINS-1:0] top_scan_out;

  alcyone_top u_top (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .in_data    (top_in_data),
    .in_kind    (top_in_kind),
    .in_first   (top_in_first),
    .in_valid   (top_in_valid),
    .in_ready   (top_in_ready),
    .out_data   (top_out_data),
    .out_side   (top_out_side),
    .out_valid  (top_out_valid),
    .out_ready  (top_out_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (top_ring_rst_n),
    .ring_in    (top_ring_in),
    .ring_out   (top_ring_out),
    .scan_en    (top_scan_en),
    .test_mode  (top_test_mode),
    .scan_in    (top_scan_in),
    .scan_out   (top_scan_out)
  );

  // --------------------------------------------------------------------------
  // Partition
  // --------------------------------------------------------------------------

  logic                   part_rst;
  logic                   part_ring_rst;
  logic                   part_in_valid;
  logic                   part_in_kind;
  logic                   part_in_half;
  logic [TONE_W-1:0]      part_in_tone;
  logic [BEAT_W-1:0]      part_in_data;
  logic                   part_out_valid;
  logic                   part_out_kind;
  logic [TONE_W-1:0]      part_out_tone;
  logic [ORDER_W-1:0]     part_out_order;
  logic [BEAT_W-1:0]      part_out_data;
  logic                   part_out_ready;
  logic                   part_bist_mode;
  logic                   part_bist_clear;
  logic                   part_bist_valid;
  logic                   part_bist_write;
  logic [SRAM_ADDR_W-1:0] part_bist_addr;
  logic [BIST_PAT_W-1:0]  part_bist_pattern;
  logic [RING_W-1:0]      part_ring_in;
  logic [RING_W-1:0]      part_ring_out;
  logic                   part_scan_en;
  logic                   part_test_mode;
  logic [PART_CHAINS-1:0] part_scan_in;
  logic [PART_CHAINS-1:0] part_scan_out;

  alcyone_part u_part (
    .clk          (clk),
    .rst          (part_rst),
    .in_valid     (part_in_valid),
    .in_kind      (part_in_kind),
    .in_half      (part_in_half),
    .in_tone      (part_in_tone),
    .in_data      (part_in_data),
    .out_valid    (part_out_valid),
    .out_kind     (part_out_kind),
    .out_tone     (part_out_tone),
    .out_order    (part_out_order),
    .out_data     (part_out_data),
    .out_ready    (part_out_ready),
    .bist_mode    (part_bist_mode),
    .bist_clear   (part_bist_clear),
    .bist_valid   (part_bist_valid),
    .bist_write   (part_bist_write),
    .bist_addr    (part_bist_addr),
    .bist_pattern (part_bist_pattern),
    .ring_clk     (ring_clk),
    .ring_rst     (part_ring_rst),
    .ring_id      (RING_ID_W'(PART_NODE)),
    .ring_in      (part_ring_in),
    .ring_out     (part_ring_out),
    .scan_en      (part_scan_en),
    .test_mode    (part_test_mode),
    .scan_in      (part_scan_in),
    .scan_out     (part_scan_out)
  );

  // --------------------------------------------------------------------------
  // Test pins and start state
  // --------------------------------------------------------------------------

  // The test pins are held low from power-up. Left unknown, every scan mux
  // would load X into its flop at the first edge and wipe the start state.
  initial begin
    top_scan_en    = 1'b0;
    top_test_mode  = 1'b0;
    part_scan_en   = 1'b0;
    part_test_mode = 1'b0;
  end

  // The outputs are sampled ahead of the first rising edge. One that is
  // unknown there shows that the simulator applied no start state to the
  // flops, and the run would repeat the test from X.
  initial begin
    #(CLK_NS / 4.0);
    $display("start state of alcyone_top: in_ready %b out_valid %b ring_out %h scan_out %h",
             top_in_ready, top_out_valid, top_ring_out, top_scan_out);
    $display("start state of alcyone_part: out_valid %b out_tone %h ring_out %h scan_out %h",
             part_out_valid, part_out_tone, part_ring_out, part_scan_out);
    if ($isunknown({top_in_ready, top_out_valid, top_ring_out, top_scan_out,
                    part_out_valid, part_out_tone, part_ring_out, part_scan_out})) begin
      $display("RESET FAIL");
      $fatal(1, "outputs unknown before the first clock edge, so no start state was applied");
    end
    $display("START STATE KNOWN");
  end

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------

  int  errors        = 0;
  int  unknown_count [string];
  bit  core_checking = 0;
  bit  ring_checking = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic check_known(string name, logic [31:0] value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
    end
    unknown_count[name]++;
    if (unknown_count[name] <= REPORT_LIMIT) begin
      fail($sformatf("%s is %b", name, value));
    end else begin
      errors++;
    end
  endtask

  // Outputs are sampled on the falling edge, half a cycle after they change.
  // Data words carry no meaning while their valid is low, so only the
  // control outputs are held to known values.
  always @(negedge clk) begin
    if (core_checking) begin
      check_known("alcyone_top.in_ready", 32'(top_in_ready));
      check_known("alcyone_top.out_valid", 32'(top_out_valid));
      check_known("alcyone_top.out_side", 32'(top_out_side));
      check_known("alcyone_part.out_valid", 32'(part_out_valid));
      check_known("alcyone_part.out_kind", 32'(part_out_kind));
      check_known("alcyone_part.out_tone", 32'(part_out_tone));
      check_known("alcyone_part.out_order", 32'(part_out_order));

      // With no input since reset, no result may appear
      if (top_out_valid === 1'b1) begin
        fail("alcyone_top.out_valid high with no input since reset");
      end
      if (part_out_valid === 1'b1) begin
        fail("alcyone_part.out_valid high with no input since reset");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_known("alcyone_top.ring_out", 32'(top_ring_out));
      check_known("alcyone_part.ring_out", 32'(part_ring_out));
    end
  end

  // Partitions inside the top
  // Their outputs reach the spine alone, and the spine takes a result only
  // when it waits for one, so a partition that missed the core reset can
  // hold a stale out_valid that no top port shows.
  task automatic check_partition(string name, logic valid, logic kind,
                                 logic [TONE_W-1:0] tone, logic [ORDER_W-1:0] order);
    check_known({name, ".out_valid"}, 32'(valid));
    check_known({name, ".out_kind"}, 32'(kind));
    check_known({name, ".out_tone"}, 32'(tone));
    check_known({name, ".out_order"}, 32'(order));
    if (valid === 1'b1) begin
      fail($sformatf("%s.out_valid high with no input since reset", name));
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      check_partition("alcyone_top.u_part0", u_top.u_part0.out_valid, u_top.u_part0.out_kind,
                      u_top.u_part0.out_tone, u_top.u_part0.out_order);
      check_partition("alcyone_top.u_part1", u_top.u_part1.out_valid, u_top.u_part1.out_kind,
                      u_top.u_part1.out_tone, u_top.u_part1.out_order);
      check_partition("alcyone_top.u_part2", u_top.u_part2.out_valid, u_top.u_part2.out_kind,
                      u_top.u_part2.out_tone, u_top.u_part2.out_order);
      check_partition("alcyone_top.u_part3", u_top.u_part3.out_valid, u_top.u_part3.out_kind,
                      u_top.u_part3.out_tone, u_top.u_part3.out_order);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check_known("alcyone_top.u_part0.ring_out", 32'(u_top.u_part0.ring_out));
      check_known("alcyone_top.u_part1.ring_out", 32'(u_top.u_part1.ring_out));
      check_known("alcyone_top.u_part2.ring_out", 32'(u_top.u_part2.ring_out));
      check_known("alcyone_top.u_part3.ring_out", 32'(u_top.u_part3.ring_out));
    end
  end

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  logic [RING_W-1:0] top_ring_seen [$];
  logic [RING_W-1:0] part_ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      top_ring_seen.push_back(top_ring_out);
      part_ring_seen.push_back(part_ring_out);
    end
  end

  // Sends a read command and returns the byte behind its echo, or X when the
  // echo does not come back.
  task automatic ring_read(bit top, int node, int register, output logic [7:0] value);
    logic [7:0] command;
    command = {1'b1, 1'b0, 3'(node), 3'(register)};
    value = 'x;
    @(negedge ring_clk);
    top_ring_seen.delete();
    part_ring_seen.delete();
    if (top) begin
      top_ring_in = command;
    end else begin
      part_ring_in = command;
    end
    @(negedge ring_clk);
    top_ring_in = '0;
    part_ring_in = '0;
    repeat (RING_TRIES) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i + 1 < RING_TRIES; i++) begin
      if (top && top_ring_seen[i] === command) begin
        value = top_ring_seen[i + 1];
        break;
      end
      if (!top && part_ring_seen[i] === command) begin
        value = part_ring_seen[i + 1];
        break;
      end
    end
  endtask

  task automatic expect_register(bit top, int node, int register, logic [7:0] want);
    logic [7:0] value;
    string      name;
    name = $sformatf("%s node %0d register %0d", top ? "alcyone_top" : "alcyone_part",
                     node, register);
    ring_read(top, node, register, value);
    if ($isunknown(value)) begin
      fail($sformatf("ring read of %s gave %b", name, value));
    end else if (value !== want) begin
      fail($sformatf("ring read of %s gave %h, expected %h", name, value, want));
    end else begin
      $display("ring read of %s: %h", name, value);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int ready_cycle = -1;

  task automatic idle_inputs();
    top_in_valid      = 1'b0;
    top_in_kind       = 1'b0;
    top_in_first      = 1'b0;
    top_out_ready     = 1'b1;
    top_ring_in       = '0;
    top_scan_en       = 1'b0;
    top_test_mode     = 1'b0;
    top_scan_in       = '0;
    part_in_valid     = 1'b0;
    part_in_kind      = 1'b0;
    part_in_half      = 1'b0;
    part_in_tone      = '0;
    part_out_ready    = 1'b1;
    part_bist_mode    = 1'b0;
    part_bist_clear   = 1'b0;
    part_bist_valid   = 1'b0;
    part_bist_write   = 1'b0;
    part_bist_addr    = '0;
    part_bist_pattern = '0;
    part_ring_in      = '0;
    part_scan_en      = 1'b0;
    part_test_mode    = 1'b0;
    part_scan_in      = '0;
  endtask

  // Core reset and checks
  // The resets are asserted from the start, while the flops hold their start
  // state and every other input is unknown. The data inputs stay unknown
  // throughout, since no valid is ever raised.
  initial begin
    top_rst_n = 1'b0;
    part_rst  = 1'b1;
    repeat (UNKNOWN_HOLD) begin
      @(negedge clk);
    end

    idle_inputs();
    repeat (CORE_HOLD) begin
      @(negedge clk);
    end

    top_rst_n     = 1'b1;
    part_rst      = 1'b0;
    core_checking = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (ready_cycle < 0 && top_in_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    core_checking = 1'b0;
  end

  // Ring reset and reads
  initial begin
    top_ring_rst_n = 1'b0;
    part_ring_rst  = 1'b1;
    repeat (RING_HOLD) begin
      @(negedge ring_clk);
    end

    top_ring_rst_n = 1'b1;
    part_ring_rst  = 1'b0;
    ring_checking  = 1'b1;
    repeat (RING_HOLD) begin
      @(negedge ring_clk);
    end

    expect_register(1'b1, 0, REG_STATUS, STATUS_RELEASED);
    expect_register(1'b1, 0, REG_BIST_LO, 8'h00);
    expect_register(1'b1, 0, REG_BIST_HI, 8'h00);
    for (int node = 1; node <= PARTS; node++) begin
      expect_register(1'b1, node, REG_FAIL, 8'h00);
    end
    expect_register(1'b0, PART_NODE, REG_FAIL, 8'h00);

    wait (!core_checking);
    ring_checking = 1'b0;
    finish_run();
  end

  task automatic finish_run();
    if (ready_cycle < 0) begin
      fail($sformatf("alcyone_top.in_ready stayed low for %0d cycles after release", CHECK_CYCLES));
    end else if (ready_cycle > READY_LIMIT) begin
      fail($sformatf("alcyone_top.in_ready rose %0d cycles after release", ready_cycle));
    end else begin
      $display("alcyone_top.in_ready rose %0d cycles after release", ready_cycle);
    end
    foreach (unknown_count[name]) begin
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    end
    $display("%0d core cycles checked, %0d errors", CHECK_CYCLES, errors);
    if (errors != 0) begin
      $display("RESET FAIL");
      $fatal(1, "unknown or wrong control outputs after reset");
    end
    $display("RESET PASS");
    $finish;
  endtask

  // Watchdog
  initial begin
    #(100000.0);
    $display("RESET FAIL");
    $fatal(1, "watchdog");
  end

endmodule
