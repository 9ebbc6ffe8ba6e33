====================================
Partition routing, run 19
====================================

1. What was run
===============

Partition routing run 18 unchanged in its scripts and settings, on the
partition RTL of commit 2cf9435: rows 0 and 1 wait in hold registers and
enter the row-scale unit at cycles 108 and 109, output scaling takes rows
0, 1 and 2 at cycles 120, 121 and 119, and the set of barred matrix
distances holds every distance under 8 and 9, 12 and 15 (datapath,
sections 7.2 and 7.4). ``make final FLOW_CORES=8`` on 2026-12-25, 10:46
to 10:57 UTC, rebuilt the partition from synthesis to GDS and its three
timing views (one corner a session) ahead of the top (top routing run
22); ``make part-report FLOW_CORES=2`` wrote the final reports.

2. Results
==========

The table below compares the runs, from the flow's logs and final reports
(one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - ECO stage on extraction, before and after the repair
     - setup +9.29 ps, hold +2.52 ps; +9.18 ps, +11.89 ps
     - setup +25.93 ps, hold +8.54 ps; +25.98 ps, +12.69 ps
   * - Final report, setup at SS in func and bist; hold at FF
     - not run
     - +25.92 ps, +25.92 ps; +12.70 ps
   * - Final detailed-route and antenna violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 431,976
     - 434,427
   * - Scan chain length (make scan-map)
     - 3,366 to 3,367
     - 3,452 to 3,453
   * - Final DEF sha256
     - 58eb68da...
     - 0df95fac...

Synthesis gave 186,249 cells, 41,433 of them registers (run 18: 184,105
and 40,397): the hold registers of the final rows of rows 0 and 1 and of
the row-scale inputs grow, and those of the scaled entries, the diagonals
and the row-scale fields shrink. The worst setup path at SS in func runs
from ``u_ring.ring_out[3]`` to ``scan_out[11]``. The sign-off command's
slack check decides the margin; the partition's whole run on this layout
is recorded in its own file.

The picture ``part_route_19.png`` shows the routed layout (``make
part-images IMAGE_STAGE=final IMAGE_VIEW=routing``).
