==================================
Top routing, run 11
==================================

1. What was run
===============

The top with the views of partition routing run 13, the port-buffer step
of flow/port_buffers.tcl, and a setup margin of 20 ps in the routed ECO
(``ECO_SETUP_MARGIN``). ``make top-final PART_DONE=1`` on 8 threads took
5.4 minutes from the netlist to GDS. The sign-off command then checked
slack, electrical limits and crossings alone (``--only
slack,electrical,crossings -j 4``, 10.5 minutes). The picture
``top_route_11.png`` shows the signal wires (M7 in pink).

2. Causes
=========

Top sign-off run 1 failed three items on routing run 10::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   fail setup/func/SS: -0.007544 ns (at least 0), scan_in[30] to u_part2/scan_in[0]
   fail unlisted/func: 1 crossings with no [[crossing]] entry:
   u_reset_tree.part_ring_rst[2] (ring_clk) to scan_out[5] (clk).

The flow left ``ring_rst_n`` without a buffer, since its only loads are
the set pins of the ring reset synchronizer. The port-buffer step now adds
one after the tree. The setup path read +8.19 ps in the flow's own report,
where sign-off's extraction put about 10% more capacitance on the same
wires and a 20 ps later mean clock arrival on the input. The ECO therefore
repairs setup to 20 ps. In this run the ECO found +30.56 ps before any
repair and had nothing to do. The crossing entry for the spine's ring-tail
chain had been written for the reset tree and the ring spine. In this
layout the chain ends on the reset tree alone, and the sign-off command
failed the entry's second name because it matched nothing, so the entry
now names only the reset tree.

3. Results
==========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - Tree of clk: latency to all sinks, timer's spread at registers
     - 299.9 to 692.0 ps, 137.0 ps
     - 321.7 to 716.3 ps, 140.1 ps
   * - Tree of ring_clk: latency, timer's spread
     - 278.9 to 394.0 ps, 50.8 ps
     - 311.9 to 424.1 ps, 53.7 ps
   * - Worst setup and hold after the tree, before the repair
     - -250.88 ps, -95.69 ps
     - -183.64 ps, -101.27 ps
   * - Hold buffers after the tree and at global routing
     - 884, 436
     - 1,044, 173
   * - Global-route overflow
     - 0 (M3 29.1%, M5 26.7%, M7 5.9%)
     - 0 (M3 29.3%, M5 26.7%, M7 5.9%)
   * - Detailed-route violations
     - 0
     - 0
   * - ECO stage on extraction, before any repair
     - setup +4.62 ps, hold +9.66 ps
     - setup +30.56 ps, hold +10.90 ps
   * - SLVT share of the spine
     - 2.8%
     - 3.0% (1,331 of 43,779 cells)
   * - Components in the final DEF, fillers and taps included
     - 197,639
     - 198,634

The sign-off checks run alone gave the following lines::

   FAIL  slack        63 of 64 items passed, 629 s
           fail pending/*: nothing fails under the pending row alcyone_top:slack: remove the row
   figures: period_ns=0.851 setup_slack_ns=0.018209 hold_slack_ns=0.010506
   FAIL  electrical   19 of 20 items passed, 626 s
           fail pending/*: nothing fails under the pending row alcyone_top:electrical: remove the row
   OPEN  crossings    9 of 10 items passed, 133 s
           fail other/u_reset_tree.*: u_ring_spine.*: matches no crossing that an earlier entry has not taken

The stale rows were removed and the crossing entry mended. The floorplan
target check (``make check-targets-final``) passed on the final DEF.
