====================================
Partition routing, run 16
====================================

1. What was run
===============

Partition routing run 15 with one change to the tree stage: after the
tree's setup pass with SLVT allowed (flow/cts_post.tcl), SLVT cells whose
outputs keep more than 200 ps and then 150 ps of setup slack go back to
LVT, as after the placement repair (flow/slvt_back.tcl, a procedure that
both hooks now share). ``make handoff`` on 8 threads redid the partition
from the placement repair and then the top, from 07:24 to 07:49 UTC on
2026-12-23, beside other jobs.

2. Cause
========

Run 15 failed the SLVT share of ``make check-targets-final``::

   FAIL  SLVT share    59156 of 208634 cells, 28.4% (at most 28%)

After the placement repair the partition held 674 SLVT cells. The tree
stage's setup pass, with SLVT allowed, met its 10 failing endpoints
(-6.61 ps) in one step that swapped the threshold of 76,314 cells::

         0 |       0 |       0 | ... |   -6.609 |      -37.1 |     10 |
        1s |       0 |   76314 | ... |   17.241 |        0.0 |      0 |

The placement repair had always put such cells back to LVT; the tree
stage had no such step, and in run 14 its pass had swapped few cells.

3. Results
==========

The table below compares the runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - SLVT cells put back to LVT after the tree (200 ps, 150 ps)
     - -
     - 21,823, 25,867
   * - SLVT share (make check-targets-final)
     - 28.4% (fails)
     - 5.0% (10,383 of 208,322 cells)
   * - Placed utilization (make check-targets-final)
     - 0.664
     - 0.662
   * - Hold buffers after the tree, at global routing, in the ECO
     - 1,871, 2,409, 2,170
     - 1,871, 2,261, 2,068
   * - ECO stage on extraction, before and after the repair
     - setup +60.76 ps, hold +9.55 ps; +61.02 ps, +11.98 ps
     - setup +2.19 ps, hold +9.60 ps; +2.17 ps, +12.14 ps
   * - Final detailed-route violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 434,553
     - 436,693
   * - Final DEF sha256
     - 494db166...
     - 7ed0d1ca...

The setup margin that run 15 had came from the SLVT swap and is spent
again. The flow's extraction reads about 4 ps less setup slack than the
sign-off command's (runs/handoff_timing.rst), and the command's slack
check decides. Every other floorplan target of ``make
check-targets-final`` passes on this DEF.

The picture ``part_route_16.png`` shows the routed layout (``make part-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
