=======================================
Top placement, run 1
=======================================

1. What was run
===============

The top netlist in ``build/synth`` (35,080 cells with the four partitions
as black boxes) was taken through ``make top-place`` with the views of the
placed partition of partition run 3 (its abstract and one timing view per
corner). The generator sized the die at 482.004 x 689.040 um: partitions of
223.776 x 339.120 um at 2.16 um from the edges, a spine of 30.132 um, and
channels of 6.48 um between the north and south partitions. The scan swap
took 10,190 flops, leaving out the four reset synchronizer flops and the
four root clock gates. Placement took 1.6 minutes. Timing, congestion and
power were read afterwards with the flow's scripts. The picture
(``top_place_1.png``) shows the placement density, with the spine cells
between the partitions.

2. Results
==========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spine utilization
     - 34.2%
   * - Worst slack, functional view without scan paths
     - -117.2 ps
   * - Total negative slack, same view
     - -11.4 ns
   * - Worst slack with the scan ports timed at 851 ps
     - -440.9 ps (``scan_out[42]``)
   * - Global routing usage, overflow
     - 14.2% (M3 47%, M5 45% in the spine), 1 edge
   * - Spine power, typical corner, timer's default activity
     - 65.5 mW
   * - Scan chains
     - 6 of 1,698 to 1,700 cells, 48 joined to the partitions
   * - Target check
     - all items passed

3. Worst paths
==============

The flow SDC times the scan ports at speed. The worst path runs from the
north-east partition's ``scan_out[0]`` down the spine to the south edge,
about 600 um of wire, with 380 ps outside the block::

    u_part3/scan_out[0] (alcyone_part)       341.51
    wire6923/Y (BUFx5)                       522.84
    ...
    scan_out[42] (out)                       886.94
                             -440.94   slack (VIOLATED)

In shift mode these paths have 10 ns and a 4 ns budget, so they are left
out of the functional view. Without them, the merge's output select and
the root clock gates' enables set the slack::

    Startpoint: u_merge.receive_read[3][1]$_DFFE_PP_
    rebuffer4285/Y (BUFx5, fanout 43)        513.18
    Endpoint: u_merge.out_data[126]$_DFFE_PP_
                             -117.16   slack (VIOLATED)

    Startpoint: u_in_port.slot_kind[0]$_DFFE_PP_
    u_root_gates._26_/Y (AO221x1)            856.40
    Endpoint: u_root_gates.enable_q[1]$_DFF_P_
                             -105.03   slack (VIOLATED)

The merge select drives the 256-bit output multiplexer through chains of
small buffers. The gate enables pass about 18 cells of logic from the input
port. Both are depths set by the spine RTL.

4. Clock gates and grid
=======================

The placer put the four root clock gates and their enable registers at the
south end of the spine (y = 27 to 30 um), beside the clock pin, so the
gated clocks of the north partitions would run about 490 um against 145
um for the south ones. That breaks the clock plan, in which the gates sit
at the centre.

The M8 straps of this run were 1.6 um wide, with VDD and VSS 2.16 um
apart, which leaves 0.56 um between them. The technology LEF asks for 1 um
between M8 or M9 shapes of 1 um width or more over a run of 1.8 um, so the
grid would have failed the router's rule check.

5. Power and mesh sizing
========================

With the partition's estimate of partition run 3 (1.15 W each), the top
draws about 4 x 1.15 + 0.066 = 4.67 W at the typical corner, 14 W/mm^2 over
the 0.332 mm^2 die. Each bump of a rail then feeds about 50 mA (2,500 um^2
at 0.7 V). This rests on the timer's default activity, not on the
testbench's workload, so it is an estimate, but it is about nine times the
1.6 W/mm^2 of the design review's finding DR-6, at which one feed point a
bump had already measured 2.7%. The M8 and M9 straps are therefore made as
dense as the spacing rule and the partition straps allow (run 2).

6. Fix for the next run
=======================

The root clock gates are placed at the spine centre before global
placement and held there, and the mesh is redrawn: M8 straps of 1.12 um
every 4.32 um (over every partition strap pair, 1.04 um apart) and M9
straps of 1.6 um every 5.4 um (1.1 um apart).

7. Not checked
==============

No clock tree, routing, hold repair or drop analysis was run. The top is
timed with the partition's views, so paths inside the partitions are
left out. The power is an estimate from default activity.
