=======================================
Partition placement, run 3
=======================================

1. What was run
===============

The partition netlist in ``build/synth`` (the project's synthesis run
``synth_2``, 244,350 cells, 49,460 flops, LANES = 6) was taken through
``make part-place part-views`` with the arrangement of run 2: rows 48 um
apart about mid-height. The generator sized the partition at 223.776 x
339.120 um. Placement took 3.5 minutes on 8 threads, and the timing views
for the top were written from the placed database, one corner a session.
Timing, congestion and power were read afterwards with
``flow/report_paths.tcl``, ``flow/congestion.tcl`` and ``flow/power.tcl``.
The picture (``part_place_3.png``) shows the placement density.

2. Results
==========

The figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed utilization (cells, taps, macros)
     - 67.2%
   * - Worst slack, functional view
     - -275.6 ps
   * - Total negative slack, functional view
     - -766 ns
   * - Worst slack of the factor store read path
     - -142.5 ps
   * - Global routing usage, overflow
     - 30.1%, 9 edges
   * - Power, typical corner, timer's default activity
     - 1.15 W (sequential 0.219, combinational 0.916, macros 0.020)
   * - Scan chains
     - 12 of 4,121 to 4,123 cells, all 49,460 flops traced
   * - Target check
     - all items passed

3. Worst paths
==============

Of the 40 worst endpoints, 34 lie in the complex multiply-add lanes, for
example::

    Startpoint: u_lanes.g_lane[2].m_op2$_DFF_P_
    Endpoint: u_lanes.g_lane[2].u_lane.re_re[0][25]$_DFF_P_
      ...  rebuffer28732/Y (BUFx6f, fanout 20)          323.90
      ...  u_lanes.g_lane[2].u_lane._09366_/Y (OR3x2)   440.06
      ...  (partial product and adder tree)
                                   -275.55   slack (VIOLATED)

The operation select fans out to the operand multiplexers and the partial
products and their adder tree follow in the same stage. The synthesis
estimate had missed the clock by 255 ps on these paths, so the cause is
the depth of the stage, not the placement. The remaining endpoints lie in
the boundary units and the row scaling. The factor store read path, with
the rows about the middle, misses by 142.5 ps, and its bank select takes
53 to 59 ps.

4. Congestion
=============

Global routing used 30.1% of the resources on M2 to M6, with 9 overflowing
edges. The tightest area, at (202.9, 120.8) um, lies at the lower end of
the south row's west column channel, at 105%, and 0.2% of the die is above
100%. Congestion does not limit this run.

5. Fix
======

No placement change is justified by these paths. The lane stage and the
boundary unit stages need another register level in the RTL, and the read
path needs the multiplication moved out of the read cycle. The run is
kept as the partition placement from which the top's views were written.

6. Not checked
==============

No clock tree, routing or hold repair was run. The power uses the timer's
default activity (0.1 at the inputs), not the testbench's, so it is an
estimate, and the SRAM timing rests on its typical view.
