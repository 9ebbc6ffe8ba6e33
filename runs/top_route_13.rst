==================================
Top routing, run 13
==================================

1. What was run
===============

Top routing run 12 unchanged, rebuilt on the views and GDS of partition
routing run 14 (the trimmed vias onto the SRAMs' supply pins,
runs/part_route_14.rst). ``make handoff`` on 8 threads built both levels
from a clean build folder on 2026-12-22 in about 16 minutes; the top's
part took about 4 of them.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Global-route overflow after the extra iterations
     - 0
     - 0
   * - Detailed-route violations
     - 0
     - 0
   * - ECO stage on extraction (flow corners)
     - setup +36.77 ps, hold +9.66 ps, no repair
     - setup +14.75 ps, hold +8.70 ps before; +19.94 ps, +11.85 ps after the repair
   * - Components in the final DEF, fillers and taps included
     - 199,220
     - 198,156
   * - Final DEF sha256
     - 2ca8ce34...
     - a1ec5c93...

The partition's views changed with its rebuilt layout, and the top's
tree, repairs and routes with them. The floorplan checks of
``make check-targets-final`` pass on the final DEF. The DRC probe on two
clips of this GDS found no marker in M4.W.3, M4.S.2 or M6.W.2
(runs/part_route_14.rst, section 3). The partition's whole sign-off run 5
was started on run 14 at 22:56, and the top's whole run 6 follows it on
this layout.

The picture ``top_route_13.png`` shows the routed layout (``make top-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
