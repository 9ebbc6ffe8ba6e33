====================================
Partition routing, run 8
====================================

1. What was run
===============

The placed partition of run 7 was taken through the clock tree, global and
detailed routing, fill and GDS with ``make part-final``, for the first
time. The clock tree hooks (flow/cts_pre.tcl, flow/cts_post.tcl) took the
six SRAM clock pins off the net, built the trees with BUFx4 to BUFx12 in
LVT, a 25 ps skew bound and a 45 ps slew aim, hung each SRAM on the
nearest leaf of the register tree, read the SDC again with the tree in
place and repaired timing with a hold margin of 10 ps.

2. Results
==========

The run reached GDS in 7 minutes 53 seconds on 8 threads. The router's
report gave 0 violations and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tree of clk: sinks, leaf buffers, depth
     - 40,264, 797, 7
   * - Tree of clk: latency, skew
     - 343.9 to 353.2 ps, 9.3 ps
   * - Tree of ring_clk: sinks, latency, skew
     - 26, 162.7 to 163.2 ps, 0.6 ps
   * - Worst setup slack before and after the repair after the tree
     - -6.83 ps, 0
   * - Hold buffers at global routing
     - 2,098
   * - Global-route edges over the adjusted capacity
     - 959, all with free tracks
   * - Detailed-route violations
     - 0

3. Findings
===========

A sign-off timing run (``--only slack,clocks,electrical``) was started on
this layout and stopped after 58 minutes unfinished, because its nine
timer sessions shared the machine with other runs and the layout had
been replaced by then. No sign-off figure comes from this run. The views
written from it gave the top its first routing attempt (top run 6).
