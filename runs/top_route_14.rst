==================================
Top routing, run 14
==================================

1. What was run
===============

Top routing run 13 unchanged, rebuilt on the views and GDS of partition
routing run 15 (runs/part_route_15.rst) by the same ``make handoff`` on
2026-12-23, which reached the top's final DEF at about 07:03 UTC.

2. Results
==========

The table below compares the flow's figures with run 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Hold buffers after the tree, at global routing, in the ECO
     - -
     - 1,036, 964, 40
   * - Detailed-route violations
     - 0
     - 0
   * - ECO stage on extraction (flow corners)
     - setup +14.75 ps, hold +8.70 ps before; +19.94 ps, +11.85 ps after
     - setup +16.99 ps, hold +9.20 ps before; +21.99 ps, +11.33 ps after
   * - Components in the final DEF, fillers and taps included
     - 198,156
     - 199,116
   * - Final DEF sha256
     - a1ec5c93...
     - 60326b69...

The top's RTL did not change; its tree, repairs and routes follow the
partition's new views. The scan shift and capture tests pass on this DEF
(runs/sr3_capture.rst).

The picture ``top_route_14.png`` shows the routed layout (``make top-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
