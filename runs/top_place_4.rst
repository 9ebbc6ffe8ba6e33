=======================================
Top placement, run 4
=======================================

1. What was run
===============

The top was placed again from the top netlist in ``build/synth`` (35,044
cells, synthesized from the RTL of commit 1f20bcf), with the views of
partition run 6 and the setup repair of ``flow/repair_timing.tcl`` in its
placement stage, as in the partition. The floorplan is that of top run 3,
narrowed to 469.908 x 671.760 um by the smaller partition outline. The
picture (``top_place_4.png``) draws the placed partition of run 6 inside
each of its four copies, the west copies mirrored, with the cells coloured
by threshold (RVT blue, LVT green, SLVT red), the macros, the spine and
the pins on the south and north edges.

2. Results
==========

The figures of runs 3 and 4 are listed below (functional view without the
scan paths, slow corner, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Die
     - 482.868 x 671.760 um
     - 469.908 x 671.760 um
   * - Worst slack at a register
     - -120.2 ps (merge select)
     - +84.7 ps (merge output register)
   * - Total negative slack
     - -2.5 ns
     - 0
   * - SLVT share of the cells
     - 0
     - 0
   * - Spine utilization
     - 34.6%
     - 34.6%
   * - Global routing usage, edges over capacity
     - 14.7%, 1
     - 14.8%, 7
   * - Target check
     - passed
     - passed

The repair took the worst slack from -116.1 ps after design repair to
zero with RVT and LVT alone, so the SLVT pass did not run. The scan lockup
latch ``scan_lockup_5`` is reported at 0.0 ps, because a latch borrows
the time that its path needs, and its data comes from a scan chain, which
the functional mode does not use. Placement of the top, with the
partition's three views written first, took 176 s on 4 threads.

The sign-off command's early check ran on the placed DEF, with the
partition's views of run 6 in place of those in its configuration
(``-D part_views=build/flowb2/alcyone_part/views``). It passed every item
that it judges (lock, placement taps, exceptions, constrained endpoints
and the SDC, 457 s), and ended PARTIAL, as an early run does. It notes
that ``rst_n`` and ``ring_rst_n`` are timed by a ``set_max_delay`` alone.

3. Cause
========

The two spine paths that led in run 3, the merge's output select and the
gate enables, had only been sized for ideal wires. The repair sized and
buffered them, and the top now keeps at least 84 ps at every register.

4. Not checked
==============

No clock tree, routing, hold repair or drop analysis was run, and the
power of the top was not estimated again. Paths inside the partitions are
not timed at the top.
