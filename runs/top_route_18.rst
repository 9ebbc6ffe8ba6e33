==================================
Top routing, run 18
==================================

1. What was run
===============

Top routing run 17 unchanged in its scripts and settings, on partition
routing run 17 and the spine RTL of commit 582ebc5: a vector that
restarts an idle vector grid waits for a cycle that the other pair's
running grid leaves free, so that the pairs' grids run in opposite phases
and a symbol is taken at one beat per cycle (spine, section 8.2). ``make
top-final FLOW_CORES=8`` and ``make top-report`` on 2026-12-24. This is
the layout of the release run of commit 8e8fbe7.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - ECO stage on extraction, before and after the repair
     - setup +17.12 ps, hold +10.20 ps; +22.72 ps, +12.00 ps
     - setup +9.32 ps, hold +12.06 ps; +20.07 ps, +12.06 ps
   * - Final report, setup at SS in func, bist and shift
     - +22.72 ps, +22.72 ps, +827.28 ps
     - +20.12 ps, +20.12 ps, +799.60 ps
   * - Final report, hold at FF in func, bist and shift
     - +12.03 ps in each
     - +12.05 ps in each
   * - Components in the final DEF, fillers and taps included
     - 199,005
     - 198,449
   * - Final DEF sha256
     - 6e93a67c...
     - d7249183...

The picture ``top_route_18.png`` shows the routed layout (``make
top-images IMAGE_STAGE=final IMAGE_VIEW=routing``).
