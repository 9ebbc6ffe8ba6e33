=======================================
Partition placement, run 5
=======================================

1. What was run
===============

Run 4's drop estimate (section 4 of its record) showed the rails of the
partition as the weak part of its grid. A trial placement of the same
netlist (219,496 cells) was made in a scratch build with the M5 straps
every 2.16 um instead of 4.32 um, and the drop estimated in the same way:
typical corner, the timer's default activity, feed points every 4.32 um
along every M6 VDD strap. The change was then made in
``flow/pdn_part.tcl``, and ``make part-place part-views top-place`` ran on
the netlist then in ``build/synth`` (223,756 cells, 47,962 flops, outline
217.728 x 330.480 um). The picture (``part_place_5.png``) shows the
placement density.

2. Results
==========

The drop of the same netlist with both grids is listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - M5 every 4.32 um
     - M5 every 2.16 um
   * - Power (typical, default activity)
     - 0.947 W
     - 0.949 W
   * - Average drop
     - 2.7 mV (0.39%)
     - 1.3 mV (0.18%)
   * - Worst drop
     - 31.8 mV (4.54%)
     - 17.6 mV (2.52%)
   * - Pins over 1%
     - 22,092 of 246,806 (9.0%)
     - 3,025 of 246,804 (1.2%)
   * - Worst slack, functional view
     - not read
     - -242.5 ps

The figures of run 5 itself are listed below, beside those of run 4.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Cells in the netlist
     - 228,847
     - 223,756
   * - Placed utilization
     - 65.1%
     - 65.1%
   * - Worst slack, functional view
     - -239.7 ps
     - -186.0 ps (row scaling output)
   * - Total negative slack
     - -400 ns
     - -228 ns
   * - Worst slack of the factor store read path
     - -178.0 ps
     - -121.9 ps
   * - Worst drop, average drop
     - not read
     - 2.26%, 0.18%
   * - Global routing: M5 resource, usage, overflow edges
     - 1,711,458, 30.2%, 7
     - 1,369,860, 33.0%, 30
   * - Global routing: all layers, overflow edges
     - 32.0%, 21
     - 35.2%, 110 (77 on M3)
   * - Top with these views: worst slack, total
     - -120.2 ps, -2.5 ns
     - -92.4 ps, -3.3 ns
   * - Target check, both levels
     - passed
     - passed

3. Cause and fix
================

Halving the M5 pitch halves the length of each rail run between straps,
and cut the worst drop by 45% and the share of pins over 1% from 9% to
1.2%. The worst drop of 2.3% still exceeds the partition's 1% limit at the
default activity, which is not the workload's, so the sign-off drop check
on the routed partition with the bench's activity decides whether more is
needed. The cost is M5 capacity: the denser straps take about a fifth of
its resource, and global routing moves vertical demand to M3, where 77
edges overflow. The tightest area, at (171.0, 135.7) um, is at 105%, and
0.1% of the die is above 100%, so the placement remains routable by this
estimate, which detailed routing has yet to confirm.

The slack changes between runs 4 and 5 come with the new netlist, whose
row scaling and lanes now lead, and not with the grid.

4. Not checked
==============

No clock tree, routing or hold repair was run. The drop is a
placement-stage estimate with default activity and the analysis tool's
layer resistances, not sign-off's. The top's mesh was not analysed.
