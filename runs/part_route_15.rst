====================================
Partition routing, run 15
====================================

1. What was run
===============

Partition routing run 14 unchanged, on the RTL with the access hold of
design review finding SR-3 (the macro enable gated by ``scan_en`` after
the self-test collar, commit 05e2c2a). ``make handoff`` on 8 threads
rebuilt both levels from a clean build folder on 2026-12-23, from 06:33
to 07:05 UTC, beside other jobs; the partition reached its final DEF at
06:46.

2. Results
==========

The table below compares the flow's figures with run 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - Logic cells of the synthesized netlist
     - 183,456
     - 183,456
   * - Chains
     - 12, 3,357 to 3,358 flops
     - 12, 3,357 to 3,359 flops
   * - Hold buffers after the tree, at global routing, in the ECO
     - 3,075, 2,284, 2,846
     - 1,871, 2,409, 2,170
   * - ECO stage on extraction, before and after the repair
     - setup +13.40 ps, hold +11.90 ps after
     - setup +60.76 ps, hold +9.55 ps before; +61.02 ps, +11.98 ps after
   * - Final detailed-route violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 426,549
     - 434,553
   * - Final DEF sha256
     - c918e9a7...
     - 494db166...

The one-gate change moves the placer's start, so the whole layout differs
from run 14. The flow's own setup figure rose by 47 ps; which path set run
14's figure was not read, and the sign-off command's slack check decides.
The scan capture test of SR-3 passes on this DEF (runs/sr3_capture.rst).

The picture ``part_route_15.png`` shows the routed layout (``make part-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
