=======================================
Partition placement, run 2
=======================================

1. What was run
===============

The netlist of run 1 (361,917 cells) was placed again with one change:
the two macro rows stand 48 um apart about mid-height instead of flush
with the south and north edges (south row from y = 91.8 um, north row from
y = 223.824 um). The outline, pins, grid, scan and flow settings were
those of run 1, and the flow restarted at the floorplan. Timing and
congestion were read with the same scripts as in run 1.

2. Results
==========

The figures of both runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Bank select after the read pins (AO22x2)
     - 114.6 ps
     - 48.9 ps
   * - Worst slack of the factor store read path
     - -258.5 ps
     - -183.0 ps
   * - Worst slack on a register path (boundary unit)
     - -357.3 ps
     - -343.0 ps
   * - Total negative slack, functional view
     - -1,080 ns
     - -1,028 ns
   * - Mean height of the collar and capture cells
     - 216 um
     - 213.6 um, between the read pins at 175.8 and 223.8 um
   * - Global routing usage, overflow
     - 30.6%, 12 edges
     - 28.1%, 17 edges
   * - Placed utilization
     - 67.3%
     - 67.5%
   * - Target check
     - passed
     - passed

The picture (``part_place_2.png``) shows the placement density with the
rows about the middle of the east edge.

3. Cause and fix
================

With the rows about the middle, the read pins sit beside the lanes, the
bank select loses 66 ps of wire, and the collars stay in the column
channels beside their macros. The read path still misses by 183 ps,
because a multiplication follows the bank select in the same cycle. The
boundary unit paths still miss by up to 343 ps, as the synthesis estimate
foretold, and the scan output crossing (-587 ps at ``scan_out[11]``)
remains for the constraints. None of these three can be closed by
placement, so the arrangement of this run is kept, and the remaining
misses go to the RTL and the constraints.

The tightest global routing area moved to (196.1, 226.9) um, just west of
the north row, at 106%, with 0.1% of the die above 100%.

4. Not checked
==============

As in run 1, no clock tree, routing or hold repair was run, the fast
corner was not read, and the SRAM timing is an estimate from its typical
view.
