====================================
Partition routing, run 13
====================================

1. What was run
===============

As run 12, with the port-buffer step of flow/port_buffers.tcl after the
timing repair of the tree stage and after the repair of the routed ECO.
``make part-views`` on 8 threads rebuilt the partition from the netlist of
commit 7023e7e to GDS and the three views in 10.5 minutes. The sign-off
command then checked slack, electrical limits and crossings alone
(``--only slack,electrical,crossings -j 4``, 47 minutes). The picture
``part_route_13.png`` shows the routed layout.

2. Cause
========

The whole sign-off run of routing run 12 failed the port-buffer item::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
   scan_out[11], scan_out[4], scan_out[5]

The placement stage buffers every port, and the repair after the tree
took these three buffers out, so each scan output hung on the net of its
chain's last flop (``bist_pattern_q[1]`` for ``scan_out[4]``, with two
logic loads beside it). The new step puts a buffer between each switching
port and the logic wherever a repair has left none, and it runs again in
the ECO, after that stage's own repair. On the database of run 12 it found
exactly the three ports that the sign-off command named, which shows that
it sees the fault, and none on run 13's final database.

3. Results
==========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Port buffers put back after the tree, in the ECO
     - none
     - 3, 0
   * - Chains
     - 12, 3,357 to 3,359 cells
     - 12, 3,357 to 3,358 flops
   * - Tree of clk: latency, skew
     - 395.8 to 404.1 ps, 8.2 ps
     - 395.8 to 404.1 ps, 8.2 ps
   * - Hold buffers after the tree, at global routing, in the ECO
     - 4,215, 2,790, 2,697
     - 4,215, 2,636, 2,756
   * - ECO stage on extraction, after the repair
     - setup +14.16 ps, hold +11.96 ps
     - setup +17.37 ps, hold +12.01 ps
   * - Final detailed-route violations
     - 0
     - 0
   * - SLVT share
     - 4.0%
     - 2.9% (6,109 of 211,034 cells)
   * - Components in the final DEF, fillers and taps included
     - 429,244
     - 431,644

The sign-off checks run alone gave the following lines::

   PASS  slack        54 of 54 items passed, 2814 s
   figures: period_ns=0.851 setup_slack_ns=0.024357 hold_slack_ns=0.011852
   FAIL  electrical   19 of 20 items passed, 2801 s
           fail pending/*: nothing fails under the pending row alcyone_part:electrical: remove the row
   FAIL  crossings    7 of 8 items passed, 462 s
           fail pending/*: nothing fails under the pending row alcyone_part:crossings: remove the row

Both failures are the stale pending rows, which were removed. The floorplan
target check (``make check-targets-final``) passed on the final DEF.
