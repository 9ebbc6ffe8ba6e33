=======================================
Partition placement, run 7
=======================================

1. What was run
===============

The partition was synthesized and placed again with ``make synth place``
from the RTL of commit 3dcf8f0, which holds the shorter unit latencies
(norm and sort 6, column-3 boundary 5, row scale 12), one row-scale unit
for the four rows, the registered factor-store read words and the spine's
early send of half 0. The flow settings were those of run 6 (setup repair
in the placement stage with the return of SLVT cells to LVT, M5 straps of
0.216 um every 1.728 um). The target check and the picture
(``part_place_7.png``) followed.

2. Results
==========

The figures of runs 6 and 7 are listed below (functional view without the
scan paths, slow corner, placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Synthesized cells
     - 223,756
     - 184,113
   * - Outline
     - 217.728 x 330.480 um
     - 204.768 x 304.560 um
   * - Worst setup slack before the repair
     - -228.6 ps
     - -99.2 ps
   * - Worst setup slack after placement
     - +12.7 ps
     - +13.7 ps
   * - Total negative slack
     - 0
     - 0
   * - Placed cells
     - 245,793
     - 199,101
   * - SLVT share of the cells
     - 20.1%
     - 5.4%
   * - Placed utilization
     - 65.4%
     - 65.8%
   * - Target check
     - passed
     - passed

3. Cause
========

The shorter and lighter arithmetic stages took the worst slack before
the repair from -228.6 ps to -99.2 ps, so the repair needed far fewer
SLVT cells: 10,785 of 199,101 cells are SLVT, against 20.1% in run 6.
The one row-scale unit and the shorter latencies took 39,643 cells out of
the netlist, and the outline shrank with it.

4. Not checked
==============

No global route was run in this placement, so congestion is known only
from run 6 (922 edges over capacity). No drop estimate, clock tree, hold
repair or routing was run.
