=======================================
Partition placement, run 6
=======================================

1. What was run
===============

The partition was placed again from the netlist in ``build/synth``
(223,756 cells, 47,962 flops, outline 217.728 x 330.480 um). That netlist
was synthesized from the RTL of commit 1f20bcf, and the RTL committed
since then adds only an assertion to the data schedule, so synthesis was
not run again. Two changes were made to the flow.

- Setup repair in the placement stage (``flow/repair_timing.tcl``), after
  design repair and before legalization, with the scan paths left out as
  in the path report. A first pass uses RVT and LVT. A second pass adds
  SLVT, and every SLVT cell whose paths keep over 150 ps in hand is then
  put back to LVT.
- M5 straps of the grid 0.216 um wide every 1.728 um, in place of
  0.120 um every 2.16 um.

Three trial placements led there, all in ``build/flowb2`` with the same
netlist. Trial A had the old grid and the first repair pass alone. Trial
B had straps of 0.216 um every 1.44 um and both passes, without the return
to LVT. Trial C added the return to LVT. The picture
(``part_place_6.png``) shows the cells coloured by threshold (RVT blue,
LVT green, SLVT red), the macros and the pins on the west edge.

2. Results
==========

The figures of run 5 and of the trials and run 6 are listed below
(functional view without the scan paths, slow corner, placement
parasitics). The drop is the placement-stage estimate at the typical
corner with the timer's default activity, fed every 4.32 um along every
M6 VDD strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Trial A
     - Trial C
     - Run 6
   * - M5 straps (width, pitch)
     - 0.120, 2.16 um
     - 0.120, 2.16 um
     - 0.216, 1.44 um
     - 0.216, 1.728 um
   * - Worst slack
     - -186.0 ps
     - -86.4 ps
     - +1.6 ps
     - +12.7 ps
   * - Total negative slack
     - -228 ns
     - -38.2 ns
     - 0
     - 0
   * - SLVT share of the cells
     - 0
     - 1.0%
     - 18.4%
     - 20.1%
   * - Placed utilization
     - 65.1%
     - 65.5%
     - 65.1%
     - 65.4%
   * - Power (typical, default activity)
     - 0.95 W
     - 0.99 W
     - 0.94 W
     - 0.97 W
   * - Worst drop
     - 2.26%
     - 2.77%
     - 1.06%
     - 1.26%
   * - Global routing: edges over capacity
     - 110
     - 333
     - 2,488
     - 922
   * - Of these on M3, on M5
     - 77, 30
     - 244, 107
     - 1,093, 1,200
     - 849, 283
   * - Share of the die above 100%
     - 0.1%
     - 0.3%
     - 1.7%
     - 0.1%
   * - Target check
     - passed
     - passed
     - passed
     - passed

Trial B ended with no failing path and 30.4% SLVT cells, which the target
check failed. In run 6 the repair took the worst slack from -228.6 ps
after design repair to -124.0 ps with RVT and LVT and to zero with SLVT,
and 12,657 and then 18,318 cells went back to LVT with no path failing.
After legalization the worst slack was +12.7 ps. Placement from the
floorplan took 252 s on 6 threads.

The sign-off command's early check ran on the placed DEF
(``build/flowb2/alcyone_part/alcyone_part.place.def``) in 1,767 s on 4
cores. It passed every item that it judges (lock, placement taps on all
245,793 cells, exceptions, constrained endpoints and the SDC, with
288,480 timed endpoints) and ended PARTIAL, as an early run does.

The worst paths of run 6 are listed below. No path fails.

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
   * - Boundary unit 2, reciprocal
     - ``check_low_2`` to ``error_3``, a carry chain of 14 full adders
     - +12.7
   * - Lane 0, coefficient
     - factor store read (239.8 ps from the macro's clock) to ``product_im``
     - +16.4
   * - Row scaling 1
     - ``amount_4``
     - +19.8

3. Cause and fix
================

Timing. Without repair, placement kept the sizes that synthesis had
chosen for ideal wires, and the worst path missed by 186 ps. The first
pass alone stopped at -86 ps on the factor store read path of lane 0,
where the macro's clock-to-output of 239.8 ps leaves about 550 ps for the
partial products. SLVT closed that path and every other, but the repair
sizes all cells of the level together and took 30% of them to SLVT, most
on paths with over 100 ps in hand. Returning those with over 150 ps to
LVT kept every path met. A threshold of 120 ps did not: it left a worst
slack of -37 ps on trial B's database.

Drop. The worst drop lies in dense clusters of cells (the scaling outputs
and the boundary units), between two M5 straps. The M1 and M2 rails reach
M5 through stacks whose cuts a 0.120 um strap limits to three on V2 and
two on V3 and V4, so the stacks, not the rails or the straps, set the
drop. On run 5's database, M6 straps of 0.544 um in place of 0.288 um
took the worst drop from 2.26% only to 2.18%, while M5 straps of 0.216 um
at the same pitch took it to 1.63%. Wider and closer M5 straps lower it
further (1.06% at 1.44 um), but their stacks block M3 tracks as well as
M5: at 1.44 um, M3 lost 28% of its global routing resource and 1.7% of
the die rose above 100%. At 1.728 um the drop is 1.26% and the share of
the die above 100% is back at 0.1%, with 922 edges over capacity, mostly
on M3.

4. Open items
=============

- The worst drop of 1.26% still exceeds the partition's 1% at the
  default activity. The sign-off drop check with the bench's activity
  decides whether the grid needs more. Closer M5 straps are then the
  lever, at the cost in M3 shown above.
- The repair puts in cells of the sizes that the layout platform bars
  (``*xp*``), 51,443 of them in run 6 and 28,705 already in trial A, and
  it sizes 2,232 scan flops up to ``SDFHx4`` although the platform bars
  ``SDF*``. Detailed routing has yet to show whether their pins route.
- The factor store read path of lane 0 keeps only 16 ps, with ideal
  clocks. It is the first path to lose when the macro's clock is built.

5. Not checked
==============

No clock tree, hold repair or routing was run. The drop is a
placement-stage estimate with default activity, and for trial C and
run 6 it counts the power of the SLVT cells, which run 5's estimate did
not need to. Global routing is an estimate that detailed routing has yet
to confirm.
