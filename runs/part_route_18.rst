====================================
Partition routing, run 18
====================================

1. What was run
===============

Partition routing run 17 unchanged in its scripts and settings, on the
partition RTL of commit 8febd4d: a matrix starts in the first cycle that
the matrices in flight leave free, by a vector of barred cycles, and the
rows of the row-scale unit hold 7, 1, 3 and 0 cycles (datapath, sections
7.2 and 7.4). ``make top-final FLOW_CORES=8`` on 2026-12-25, 04:38 to
04:53 UTC, rebuilt the partition from synthesis to GDS and its three
timing views (one corner a session) ahead of the top (top routing run
21).

2. Results
==========

The table below compares the runs, from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - ECO stage on extraction, before and after the repair
     - setup +12.46 ps, hold +8.51 ps; +12.45 ps, +12.12 ps
     - setup +9.29 ps, hold +2.52 ps; +9.18 ps, +11.89 ps
   * - Final detailed-route and antenna violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 436,380
     - 431,976
   * - Final DEF sha256
     - 35a2e198...
     - 58eb68da...

Synthesis gave 184,105 cells, 40,397 of them registers. The sign-off
command's slack check decides the margin; the partition's whole run on
this layout is recorded in its own file.

The picture ``part_route_18.png`` shows the routed layout (``make
part-images IMAGE_STAGE=final IMAGE_VIEW=routing``).
