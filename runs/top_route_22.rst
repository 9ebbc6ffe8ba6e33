==================================
Top routing, run 22
==================================

1. What was run
===============

Top routing run 21 unchanged in its scripts and settings, on partition
routing run 19 and the spine RTL of commit 2cf9435, whose input port
copies the partitions' new set of barred matrix distances (16 bits a
partition in place of 76). ``make final FLOW_CORES=8``, ``make top-report
FLOW_CORES=2`` and ``make top-images IMAGE_STAGE=final
IMAGE_VIEW=routing`` on 2026-12-25, 10:46 to 11:02 UTC; the layout of
both levels took 11 minutes of wall time on 8 threads.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - ECO stage on extraction, before and after the repair
     - setup +25.24 ps, hold +10.25 ps; no repair needed
     - setup -4.42 ps, hold +10.18 ps; +23.43 ps, +12.62 ps
   * - Final report, setup at SS in func, bist and shift
     - +25.18 ps, +25.18 ps, +766.94 ps
     - +23.44 ps, +23.44 ps, +726.44 ps
   * - Final report, hold at FF in func, bist and shift
     - +10.26 ps in each
     - +12.65 ps in each
   * - Final detailed-route and antenna violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 202,415
     - 200,908
   * - Spine scan chain length (make scan-map)
     - 1,763 to 1,764
     - 1,723 to 1,724
   * - Final DEF sha256
     - 75cc222f...
     - 6b0986d4...

Synthesis of the spine gave 38,275 cells, 10,344 of them registers (run
21: 38,879 and 10,584). The latest path at SS in func runs from
``u_part0``'s ``scan_out[0]`` to the top's ``scan_out[6]`` (+23.44 ps); the
input port's choice of a pass's first partition, the latest path of run
21, is now shorter.

The picture ``top_route_22.png`` shows the routed layout. The scan chain,
self-test and pin maps were written again from this DEF (make scan-map
bist-map pin-map).
