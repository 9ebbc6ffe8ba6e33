==================================
Top routing, run 6 (failed)
==================================

1. What was run
===============

The top was taken from placement to global routing with ``make
top-final`` for the first time, on the netlist of top run 5 and the views
of the routed partition of run 8. The spine was 30.13 um wide, the width
that the floorplan script gave from the spine's cell area and its pin
field alone. The clock tree came from flow/cts_pre.tcl and
flow/cts_post.tcl.

2. Results
==========

The clock tree and its timing repair completed. Global routing stopped
with congestion in the north half of the spine::

   [INFO GRT-1286] Routing has little room in the area from (206.3, 313.5)
   to (237.1, 619.9) um: 1357 nets must cross its edge, and at these
   settings the router counts 1451 tracks across it. Macros there: u_part2,
   u_part3.
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay on the three vertical layers of the spine, as the router's
final report gives it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflowing edges
   * - M3
     - 52.7%
     - 1,090
   * - M5
     - 51.4%
     - 536
   * - M7
     - 6.6%
     - 679
   * - All layers
     - 17.9%
     - 2,319

After the tree, the worst setup slack was -57.9 ps, from the clock pin of
u_part3 to ``scan_out[47]``.

3. Diagnosis and fix
====================

Each half of the spine carries the ports of a partition pair and the
port bus at its end, about 1,500 nets, and the partitions block every
layer up to M6 beside it, so these nets run on M3, M5 and M7 within the
spine. At 30 um the spine holds about 1,450 vertical tracks at the router's
0.25 adjustment. The floorplan script now also sizes the spine from these
nets: 48.2 tracks a micron on the three layers, of which 60% may be taken,
which gives 55.57 um. The die grew from 443.988 to 469.422 um in width.
Top run 7 routed with no overflow (runs/top_route_7.rst).
