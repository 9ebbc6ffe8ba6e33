==================================
Top routing, run 15
==================================

1. What was run
===============

Top routing run 14 unchanged, with the tree stage's SLVT put-back of
partition routing run 16 (flow/slvt_back.tcl), rebuilt on that
partition's views and GDS by the same ``make handoff`` on 2026-12-23,
which reached the top's final DEF at 07:48 UTC.

2. Results
==========

The table below compares the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - SLVT cells put back to LVT after the tree (200 ps, 150 ps)
     - -
     - 206, 596
   * - SLVT share of the spine (make check-targets-final)
     - -
     - 1.4% (639 of 44,118 cells)
   * - Hold buffers after the tree, at global routing, in the ECO
     - 1,036, 964, 40
     - 1,062, 431, none
   * - Detailed-route violations
     - 0
     - 0
   * - ECO stage on extraction (flow corners)
     - setup +16.99 ps, hold +9.20 ps; +21.99 ps, +11.33 ps after
     - setup +33.41 ps, hold +8.68 ps, no repair needed
   * - Components in the final DEF, fillers and taps included
     - 199,116
     - 198,723
   * - Final DEF sha256
     - 60326b69...
     - 2075aef6...

The ECO stage repairs hold below its own margin only, so the flow's hold
figure of +8.68 ps stands. The floorplan checks of ``make
check-targets-final`` pass on the final DEF.

The picture ``top_route_15.png`` shows the routed layout (``make top-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
