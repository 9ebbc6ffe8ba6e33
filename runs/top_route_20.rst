==================================
Top routing, run 20
==================================

1. What was run
===============

Top routing run 19 unchanged in its scripts and settings, on partition
routing run 17 and the spine RTL of commit 3d11de2: the input port keeps a
copy of each partition's matrix age count and waiting flag and chooses a
pass's first partition from it (specification, section 6.3; spine,
section 8.2). ``make top-final FLOW_CORES=8``, ``make top-report
FLOW_CORES=2`` and ``make top-images IMAGE_STAGE=final IMAGE_VIEW=routing``
on 2026-12-24, 23:02 to 23:21 UTC.

The make dates rebuilt the partition's layout first (the partition's
floorplan file was written again); its final DEF came out byte for byte as
in partition routing run 17 (35a2e198...). The layout of both levels took
10 minutes of wall time on 8 threads.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - ECO stage on extraction, before and after the repair
     - setup +15.93 ps, hold +10.59 ps; +15.90 ps, +10.59 ps
     - setup +43.82 ps, hold +11.74 ps; no repair needed
   * - Final report, setup at SS in func, bist and shift
     - +15.81 ps, +15.81 ps, +695.52 ps
     - +43.86 ps, +43.86 ps, +704.49 ps
   * - Final report, hold at FF in func, bist and shift
     - +10.57 ps in each
     - +11.75 ps in each
   * - Components in the final DEF, fillers and taps included
     - 199,562
     - 200,562
   * - Final DEF sha256
     - b9b6b955...
     - 3cb48461...

Synthesis of the spine gave 38,119 cells, 10,312 of them registers. The
latest path at SS in func runs from ``matrix_age[2][3]`` to
``first_part[1]`` in the input port, through the choice of the first
partition (22 cells, +43.86 ps).

The picture ``top_route_20.png`` shows the routed layout. The scan chain,
self-test and pin maps were written again from this DEF (make scan-map
bist-map pin-map).
