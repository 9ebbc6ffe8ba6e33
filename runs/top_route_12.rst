==================================
Top routing, run 12
==================================

1. What was run
===============

Top routing run 11 with one change in the top's grid (flow/pdn_top.tcl):
the spine's via stacks from the M5 straps to the M8 straps are limited to
six cut rows (``add_pdn_connect -layers {M5 M8} -max_rows 6``). In top
whole sign-off run 4 their M6 pads, 0.046 x 1.094 um, broke M6's maximum
width of 0.64 um at 2,559 markers (M6.W.2). ``make handoff PART_DONE=1``
on 8 threads rebuilt the top from the netlist to GDS and its views in
2.8 minutes, with the partition of routing run 13 unchanged. A first
build in a separate folder gave the same final DEF (sha256 2ca8ce34...).

2. Results
==========

The via definitions of the floorplan database, read with a short script of
the layout tool, show the change:

.. list-table::
   :header-rows: 1

   * - Via (M6 pad)
     - Run 11
     - Run 12
   * - M5 to M6, spine stack
     - ``VIA56_14_1_80_340``, 0.046 x 1.094 um
     - ``VIA56_6_1_80_340``, 0.046 x 0.454 um
   * - M6 to M7, spine stack
     - ``via6_7_120_1120_14_1_340_80``, 0.054 x 1.072 um
     - ``via6_7_120_1120_6_1_340_80``, 0.054 x 0.432 um

Flow figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Global-route overflow after the extra iterations
     - 0
     - 0
   * - Detailed-route violations
     - 0
     - 0
   * - ECO stage on extraction, before any repair (flow corners)
     - setup +30.56 ps, hold +10.90 ps
     - setup +36.77 ps, hold +9.66 ps
   * - Components in the final DEF, fillers and taps included
     - 198,634
     - 199,220

Fewer cuts in the spine's stacks leave the placer and router other
resources, and the clock tree, the repairs and the routes came out
different from run 11; the ECO found no negative slack to repair. The
drop through the fewer cuts is judged by the sign-off command's ir check.
No new picture was drawn: the change lies in via arrays under 1 um.
Whole sign-off run 5 of the top was started on this layout at 20:30
(runs/signoff_top_5.rst; the machine was shut down during its DRC check).
