=======================================
Top placement, run 3
=======================================

1. What was run
===============

The top was placed again with the views of partition run 4 and the top
netlist in ``build/synth`` (35,044 cells), with the arrangement of top
run 2: root clock gates at the spine centre and the dense M8 and M9 mesh.
The generator sized the die at 482.868 x 671.760 um. The picture
(``top_place_3.png``) shows the placement density.

2. Results
==========

The figures of runs 2 and 3 are listed below (functional view without the
scan paths, slow corner, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Die
     - 482.004 x 689.040 um
     - 482.868 x 671.760 um
   * - Worst slack
     - -156.8 ps (merge select)
     - -120.2 ps (merge select)
   * - Worst slack at a gate enable register
     - -99.0 ps
     - -80.6 ps
   * - Total negative slack
     - -19.6 ns
     - -2.5 ns
   * - Global routing usage, overflow
     - 14.3%, 2 edges
     - 14.7%, 1 edge
   * - Spine power, typical corner, default activity
     - 65.5 mW (run 1)
     - 64.9 mW
   * - Bump feed points (VDD and VSS)
     - 1,983
     - 1,911
   * - Target check
     - passed
     - passed

With four partitions of 0.99 W, the top draws about 4.04 W, or 12.5 W/mm^2
over the 0.324 mm^2 die and about 45 mA for each bump of a rail.

3. Cause
========

The same two spine paths lead as in run 2, the merge's 256-bit output
select and the gate enables, and both change from run to run with the
buffering of their wide fanouts. They remain for the spine RTL (copies of
the select, a register stage for the enables). The floorplan is kept.

4. Not checked
==============

No clock tree, routing, hold repair or drop analysis was run. Paths inside
the partitions are not timed at the top.
