=======================================
Partition placement, run 1
=======================================

1. What was run
===============

The partition netlist of the first complete RTL (LANES = 6) was
synthesized by the project's synthesis script with the flow SDC
(``constraints/alcyone_part.flow.sdc``) into the layout engineer's own
build folder, and taken through ``make part-place``: floorplan, macro
placement, taps, grid, scan swap, global placement, scan stitch, repair
and detailed placement, with the slow and fast corners loaded. The macro
rows stood flush with the south and north edges, as planned for a 216 um
partition. The whole run took 6 minutes on 8 threads. Timing was read
afterwards with ``flow/report_paths.tcl`` (slow corner, placement
parasitics, ``scan_en`` and ``test_mode`` held at 0) and congestion with
``flow/congestion.tcl`` (global routing on M2 to M6).

The netlist held 361,917 cells and 82,107 flops, so the generator sized
the partition at 268.704 x 399.600 um (section 1 of the floorplan
chapter). The picture (``part_place_1.png``) shows the placement density
with the macro columns at the east edge.

2. Results
==========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed utilization (cells, taps, macros)
     - 67.3%
   * - Worst slack, functional view
     - -713 ps (``scan_out[11]``), -357 ps on a register path
   * - Total negative slack, functional view
     - -1,080 ns
   * - Global routing usage, overflow
     - 30.6%, 12 edges
   * - Scan chains
     - 12 of 6,842 or 6,843 cells, all 82,107 flops traced
   * - Target check
     - all items passed

3. Worst paths
==============

Three kinds of path fail. The worst endpoint is ``scan_out[11]``, the end
of the chain whose tail holds the ring-domain flops::

    Startpoint: u_fail_sync.stage_later[0][2]$_SDFF_PP0_ (ring_clk)
    Endpoint: scan_out[11] (output port clocked by clk)
                               -713.44   slack (VIOLATED)

The path runs from ``ring_clk`` to an output timed on ``clk``, and the
two periods (4 ns and 851 ps) meet only 23 ps apart. The partition SDC
bounds crossings from ``clk`` to ``ring_clk`` only, so this one is timed as
a synchronous path. It is a shift path alone, and the constraints must
bound it as a crossing or leave ``scan_out`` untimed outside shift mode.

The next 40 endpoints, from -357 ps down, lie in the boundary units, for
example::

    Startpoint: u_channel.g_boundary[1].u_boundary.power_5[0][1]$_DFF_P_
    Endpoint: u_channel.g_boundary[1].u_boundary.g_row[0].u_recip.seed_1[3]$_DFF_P_
                               -357.33   slack (VIOLATED)

These paths hold 25 to 30 cells of logic between registers, and the
synthesis estimate had already missed the clock by 323 ps on them. The
placement cannot recover this, and the fix lies in the pipelining of the
RTL.

The read path of the factor store misses by 259 ps::

    u_store.g_bank[1].g_slice[0].u_sram.u_macro/rd_out[30]   239.80
    u_lanes.g_lane[0].u_coef._2612_/Y (AO22x2)               114.62
    ...
    u_lanes.g_lane[0].u_coef.product_im[21]$_DFF_P_/D       1048.18
                                                -258.53   slack (VIOLATED)

A multiplication follows the bank select in the read cycle, which the RTL
sets. The bank select alone takes 115 ps, most of it wire. The lanes were
placed around mid-height (their cells between y = 115 and 285 um), while
the read pins of the north row were at y = 315.6 um and those of the south
row at 84 um. The collars and capture registers (``u_store``, 2,682 cells)
were pulled to y = 216 um on average, away from the macro pins that they
serve.

4. Congestion
=============

Global routing used 30.6% of the resources on M2 to M6. The tightest area,
at (246.2, 83.2) um, is the mouth of the channel between the second and
third macro columns of the south row, at 106% of what detailed routing can
fill, and 0.2% of the die is above 100%. Congestion does not limit this
run.

5. Fix for the next run
=======================

The rows now stand 48 um apart about mid-height (the gap of the plan at a
216 um height), so that the read pins of both rows lie within 24 um of
the middle, where the lanes sit, and the collars can stay beside their
macros. The generator keeps the rows flush with the edges in a partition
of the planned height. The scan output crossing and the boundary unit
paths are left to the constraints and the RTL.

6. Not checked
==============

No clock tree, routing or hold repair was run, and the fast corner was not
read. Timing uses placement parasitics and ideal clocks. The SRAM view is
typical only, so the read path figures are estimates.
