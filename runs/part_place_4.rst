=======================================
Partition placement, run 4
=======================================

1. What was run
===============

The partition netlist in ``build/synth`` was synthesized again from the
revised boundary unit (228,847 cells, 49,864 flops), and ``make
part-place part-views`` restarted from the netlist. The scan stitch now
also joins the lockup latch to the supply nets: in run 3 a drop analysis
of the placed database (the timer's default activity, its own feed
points) had found ``scan_lockup_11`` drawing no current, because the latch
is created after the grid. The generator sized the partition at 224.208 x
330.480 um with the rows 48 um apart about mid-height. Placement, the
views and the top placement of top run 3 together took 6 minutes on 8
threads. The picture (``part_place_4.png``) shows the placement density.

2. Results
==========

The figures of runs 3 and 4 are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Cells in the netlist
     - 244,350
     - 228,847
   * - Outline
     - 223.776 x 339.120 um
     - 224.208 x 330.480 um
   * - Placed utilization
     - 67.2%
     - 65.1%
   * - Worst slack, functional view
     - -275.6 ps (lanes)
     - -239.7 ps (boundary unit)
   * - Total negative slack, functional view
     - -766 ns
     - -400 ns
   * - Worst slack of the factor store read path
     - -142.5 ps
     - -178.0 ps
   * - Global routing usage, overflow
     - 30.1%, 9 edges
     - 32.0%, 21 edges
   * - Power, typical corner, default activity
     - 1.15 W
     - 0.99 W
   * - Supply pins left unconnected
     - 1 (the lockup latch)
     - 0
   * - Scan chains
     - 4,121 to 4,123 cells
     - 4,155 to 4,157 cells
   * - Target check
     - passed
     - passed

3. Worst paths and congestion
=============================

The lanes no longer lead. Of the 40 worst endpoints, 24 lie in the row
scaling and 13 in the boundary units, the worst in the rotation factor
product of column 0::

    Startpoint: u_channel.g_boundary[0].u_boundary.g_rotations.u_mu_im.low0[0]$_DFF_P_
    Endpoint: u_channel.g_boundary[0].u_boundary.g_rotations.u_mu_im.out_sum[34]$_DFF_P_
                               1032.95   data arrival time
                               -239.74   slack (VIOLATED)

The synthesis estimate missed the clock by 244 ps on the same logic, so
the stage depth, not the placement, sets it. The read path lost 35 ps
against run 3 with no change to the arrangement. Its bank select is
unchanged (58 ps), and the multiplication after it is longer in this
netlist. The tightest global routing area, at (199.5, 222.3) um, lies at
the south-west corner of the north row, at 106%, with 0.3% of the die
above 100%.

4. Supply drop estimate
=======================

The placed partition of the newest netlist (219,496 cells, placed after
this run with the same flow) was analysed for static drop on VDD at the
typical corner with the timer's default activity (0.95 W), fed at points
every 4.32 um along every M6 VDD strap, as sign-off feeds a block over its
pins. The figures are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Average drop
     - 2.7 mV (0.39%)
   * - Worst drop
     - 31.8 mV (4.54%), in ``g_scale[0].u_scale_out`` at (85, 167) um
   * - Pins over 1% (7 mV)
     - 22,092 of 246,806 (9%)

The drop changes sharply from row to row and forms a bowl about 13 um
across, wider than the 4.32 um pitch of the M5 straps. The cause was not
found in this session: a trial that rebuilt the grid on the placed
database with M5 straps every 2.16 um stopped in the grid generator
(PDN-0179), so the effect of a denser M5 is not known. The partition's
limit is 1%, and the default activity is not the workload's.

5. Fix
======

The floorplan stays as it is. The misses go to the RTL: the row scaling
and boundary unit stages, and the multiplication in the read cycle.

6. Not checked
==============

No clock tree, routing or hold repair was run. The drop analysis of run 3
that found the unconnected latch used the analysis tool's own feed points,
so its figures are not recorded. The power and the drop rest on default
activity.
