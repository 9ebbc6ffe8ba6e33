==================================
Top routing, run 17
==================================

1. What was run
===============

Top routing run 15 unchanged in its scripts and settings, on partition
routing run 17 and the spine RTL of commit 9357fa9: the reset entry and
short reset pulse repairs, the spine's copy of each partition's vector
grid, the pass boundary rules with a registered ``in_ready``, and the
self-test status crossing (interface specification, sections 2.3, 5.2
and 7.1). ``make top-final FLOW_CORES=8`` and ``make top-report`` on
2026-12-24 rebuilt the top from synthesis to GDS in about 5 minutes.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 17
   * - ECO stage on extraction, before and after the repair
     - setup +33.41 ps, hold +8.68 ps, no repair needed
     - setup +17.12 ps, hold +10.20 ps; +22.72 ps, +12.00 ps
   * - Final report, setup at SS in func, bist and shift
     - -
     - +22.72 ps, +22.72 ps, +827.28 ps
   * - Final report, hold at FF in func, bist and shift
     - -
     - +12.03 ps in each
   * - Components in the final DEF, fillers and taps included
     - 198,723
     - 199,005
   * - Final DEF sha256
     - 2075aef6...
     - 6e93a67c...

The same scripts on the RTL of run 15, rebuilt on the new machine the
same day, gave run 15's final DEF again (2075aef6...). The sign-off
command's slack check decides the margin; the whole runs on this layout
are recorded in their own files.

The picture ``top_route_17.png`` shows the routed layout (``make
top-images IMAGE_STAGE=final IMAGE_VIEW=routing``).
