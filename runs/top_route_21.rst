==================================
Top routing, run 21
==================================

1. What was run
===============

Top routing run 20 unchanged in its scripts and settings, on partition
routing run 18 and the spine RTL of commit 8febd4d: the input port keeps
an exact copy of each partition's barred matrix cycles and chooses a
pass's first partition from it (spine, section 8.2). ``make top-final
FLOW_CORES=8``, ``make top-report FLOW_CORES=2`` and ``make top-images
IMAGE_STAGE=final IMAGE_VIEW=routing`` on 2026-12-25, 04:38 to 04:59 UTC;
the layout of both levels took 15 minutes of wall time on 8 threads.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - ECO stage on extraction, before and after the repair
     - setup +43.82 ps, hold +11.74 ps; no repair needed
     - setup +25.24 ps, hold +10.25 ps; no repair needed
   * - Final report, setup at SS in func, bist and shift
     - +43.86 ps, +43.86 ps, +704.49 ps
     - +25.18 ps, +25.18 ps, +766.94 ps
   * - Final report, hold at FF in func, bist and shift
     - +11.75 ps in each
     - +10.26 ps in each
   * - Components in the final DEF, fillers and taps included
     - 200,562
     - 202,415
   * - Final DEF sha256
     - 3cb48461...
     - 75cc222f...

Synthesis of the spine gave 38,879 cells, 10,584 of them registers. The
latest path at SS in func runs from ``slot_first[1]`` to
``first_part[0]`` in the input port: the send of a half 1 updates the
copy of the barred cycles, the copy one cycle on and the first free cycle
of each partition, and the scores choose the first partition (+25.18 ps).

The picture ``top_route_21.png`` shows the routed layout. The scan chain,
self-test and pin maps were written again from this DEF (make scan-map
bist-map pin-map).
