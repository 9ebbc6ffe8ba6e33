=======================================
Top placement, run 2
=======================================

1. What was run
===============

The netlist, views and outline of top run 1 were placed again with two
changes. The four root clock gates are placed at the spine centre ahead
of global placement and held there, and the mesh is redrawn with M8 straps
of 1.12 um every 4.32 um and M9 straps of 1.6 um every 5.4 um. The flow
restarted at the floorplan. The picture (``top_place_2.png``) shows the
placement density.

2. Results
==========

The figures of both runs are listed below (functional view without the
scan paths, slow corner, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Root clock gates
     - y = 27 to 30 um
     - at the centre, (237.0, 343.4) to (243.0, 345.1) um
   * - Worst slack
     - -117.2 ps (merge select)
     - -156.8 ps (merge select)
   * - Worst slack at a gate enable register
     - -105.0 ps
     - -99.0 ps
   * - Total negative slack
     - -11.4 ns
     - -19.6 ns
   * - M8 space between VDD and VSS straps
     - 0.56 um (rule 1 um)
     - 1.04 um
   * - M8 and M9 share of their layer per rail pair
     - 37% and 30%
     - 52% and 59%
   * - Global routing usage, overflow
     - 14.2%, 1 edge
     - 14.3%, 2 edges
   * - Target check
     - passed
     - passed

3. Cause and fix
================

With the gates at the centre, the four gated clocks leave from one point
about 173 um up or down the spine from each of the four partition clock
pins, as the clock plan asks. The gate enables still miss by 99 ps, because their logic
starts at the input port at the south end, about 300 um away, and passes
about 18 cells. The enable needs a register stage near the input port, or
one fewer level of logic, in the spine RTL.

The merge select got 40 ps worse between the runs with no change near it.
Its 256-bit multiplexer select is buffered afresh in each run through
chains of small buffers (slews of 110 to 140 ps), which makes it sensitive
to small moves. The select needs copies in the RTL, one per group of
output bits, rather than a repair after placement.

The new mesh keeps every M8 strap over a partition strap of its net and
meets the spacing rule. The bump feed points for the sign-off drop check
are written by the top floorplan script as ``bumps.toml`` beside its other
results: one bump a rail every 50 um, VSS half a pitch off VDD, each feeding
the M9 straps of its net under its 16 um pad at three points along each
strap (1,008 points on VDD, 975 on VSS).

4. Not checked
==============

No clock tree, routing, hold repair or drop analysis was run, so the
mesh is sized but not proven. The partitions' paths are not timed at the
top, and the power behind the mesh sizing is an estimate from default
activity.
