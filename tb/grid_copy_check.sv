// ============================================================================
// grid_copy_check.sv
// RTL-only check of the input port's copy of the partitions' matrix grids
// ============================================================================
// Bound into the top testbench in RTL simulation only (the netlists have no
// hierarchy to reach). For each partition, the input port's copy of the
// barred start cycles and waiting flag at each half-1 send must equal the
// partition's own vector and flag when that half 1 arrives there. A core
// reset empties the sends in flight: a half 1 that reaches its partition
// within FLUSH cycles after a core reset, with no send on record, was lost
// with it, and both copies start again from reset.

module grid_copy_check;

  localparam int PARTS = 4;
  localparam int DEPTH = 16;

  typedef bit [qrd_pkg::MATRIX_BLOCK_W-1:0] block_t;

  block_t      sent_block  [PARTS][$];
  bit          sent_wait [PARTS][$];
  int          arrivals  [PARTS];
  int          failures;
  int          cycle;
  int          reset_cycle = -1000;

  localparam int FLUSH = 16;

  // Sends, on the spine's clock
  always @(posedge alcyone_tb.dut.u_in_port.clk) begin
    cycle++;
    if (alcyone_tb.dut.u_in_port.rst !== 1'b0) begin
      reset_cycle = cycle;
      for (int q = 0; q < PARTS; q++) begin
        sent_block[q].delete();
        sent_wait[q].delete();
      end
    end else if (alcyone_tb.dut.u_in_port.send_half1 === 1'b1) begin
      for (int q = 0; q < PARTS; q++) begin
        if (alcyone_tb.dut.u_in_port.hold_part == q) begin
          sent_block[q].push_back(alcyone_tb.dut.u_in_port.matrix_block[q]);
          sent_wait[q].push_back(alcyone_tb.dut.u_in_port.matrix_wait[q]);
          if (sent_block[q].size() > DEPTH) begin
            report(q, "more half 1 sends in flight than the link holds");
          end
        end
      end
    end
  end

  task automatic report(int q, string message);
    failures++;
    $display("BENCH FAIL grid copy, partition %0d: %s", q, message);
  endtask

  task automatic arrived(int q, block_t block, bit waiting);
    arrivals[q]++;
    if (sent_block[q].size() == 0) begin
      if (cycle - reset_cycle > FLUSH) begin
        report(q, "a half 1 arrived that the input port did not send");
      end
    end else begin
      if (sent_block[q][0] != block || sent_wait[q][0] != waiting) begin
        report(q, $sformatf("arrival %0d meets barred cycles %h, waiting %0d; the copy had %h, waiting %0d",
                            arrivals[q], block, waiting, sent_block[q][0], sent_wait[q][0]));
      end
      void'(sent_block[q].pop_front());
      void'(sent_wait[q].pop_front());
    end
  endtask

  // Arrivals, on each partition's clock
  always @(posedge alcyone_tb.dut.u_part0.u_channel.clk) if (alcyone_tb.dut.u_part0.u_channel.rst === 1'b0 && alcyone_tb.dut.u_part0.u_channel.arrive === 1'b1)
    arrived(0, alcyone_tb.dut.u_part0.u_channel.blocked, alcyone_tb.dut.u_part0.u_channel.waiting);
  always @(posedge alcyone_tb.dut.u_part1.u_channel.clk) if (alcyone_tb.dut.u_part1.u_channel.rst === 1'b0 && alcyone_tb.dut.u_part1.u_channel.arrive === 1'b1)
    arrived(1, alcyone_tb.dut.u_part1.u_channel.blocked, alcyone_tb.dut.u_part1.u_channel.waiting);
  always @(posedge alcyone_tb.dut.u_part2.u_channel.clk) if (alcyone_tb.dut.u_part2.u_channel.rst === 1'b0 && alcyone_tb.dut.u_part2.u_channel.arrive === 1'b1)
    arrived(2, alcyone_tb.dut.u_part2.u_channel.blocked, alcyone_tb.dut.u_part2.u_channel.waiting);
  always @(posedge alcyone_tb.dut.u_part3.u_channel.clk) if (alcyone_tb.dut.u_part3.u_channel.rst === 1'b0 && alcyone_tb.dut.u_part3.u_channel.arrive === 1'b1)
    arrived(3, alcyone_tb.dut.u_part3.u_channel.blocked, alcyone_tb.dut.u_part3.u_channel.waiting);

endmodule

bind alcyone_tb grid_copy_check u_grid_copy_check ();
