=======================================
Top placement, run 5
=======================================

1. What was run
===============

The top was synthesized and placed again with ``make synth place`` from
the RTL of commit 3dcf8f0, with the views of partition run 7 written
first and the setup repair of the placement stage. The picture
(``top_place_5.png``) draws the placed partition of run 7 inside each of
its four copies, the west copies mirrored.

2. Results
==========

The figures of runs 4 and 5 are listed below (functional view without the
scan paths, slow corner, placement parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Spine cells (synthesis)
     - 35,044
     - 36,031
   * - Die
     - 469.908 x 671.760 um
     - 443.988 x 619.920 um
   * - Worst setup slack before the repair
     - -116.1 ps
     - -66.8 ps
   * - Worst setup slack after placement
     - +84.7 ps at a register
     - 0.0 ps at a scan lockup latch, no negative slack
   * - Total negative slack
     - 0
     - 0
   * - North-south channels
     - 6.48 um
     - 6.48 um
   * - Target check
     - passed
     - passed

The 0.0 ps is the scan lockup latch ``scan_lockup_5``, which borrows the
time its path needs and takes its data from a scan chain that the
functional mode does not use, as in run 4.

3. Not checked
==============

No global route, drop analysis, clock tree, hold repair or routing was
run. Paths inside the partitions are not timed at the top.
