==================================
Top routing, run 19
==================================

1. What was run
===============

Top routing run 18 unchanged in its scripts and settings, on partition
routing run 17 (whose final DEF the flow kept, 35a2e198...) and the spine
RTL of commit 50deeb3: each channel pass chooses the rotation of its tone
striping with its first matrix, the tap carries each partition's two low
tone bits and the vector swap, and the merge takes a vector beat's upper
vector from the next partition, mod 4 (spine, sections 8.2 and 8.3).
``make top-final FLOW_CORES=8``, ``make top-report`` and ``make top-images
IMAGE_STAGE=final IMAGE_VIEW=routing`` on 2026-12-24.

2. Results
==========

The table below compares the runs, from the flow's logs and its final
reports (one mode and corner a session).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - ECO stage on extraction, before and after the repair
     - setup +9.32 ps, hold +12.06 ps; +20.07 ps, +12.06 ps
     - setup +15.93 ps, hold +10.59 ps; +15.90 ps, +10.59 ps
   * - Final report, setup at SS in func, bist and shift
     - +20.12 ps, +20.12 ps, +799.60 ps
     - +15.81 ps, +15.81 ps, +695.52 ps
   * - Final report, hold at FF in func, bist and shift
     - +12.05 ps in each
     - +10.57 ps in each
   * - Components in the final DEF, fillers and taps included
     - 198,449
     - 199,562
   * - Final DEF sha256
     - d7249183...
     - b9b6b955...

The latest path of the synthesized netlist runs from ``pass_pos[0]`` to
``all_home`` in the input port, and after routing the timing repair ended
on ``hold_state[0]``, the send decision of the input port, as in run 18.

The picture ``top_route_19.png`` shows the routed layout.
