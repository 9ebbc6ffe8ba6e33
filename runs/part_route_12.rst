====================================
Partition routing, run 12
====================================

1. What was run
===============

As run 11, with SCAN_PIN_EDGE = west, so that each chain runs east along
the south half of its strip and back along the north half and both of its
ends lie at the pin edge, a hold margin of 10 ps after the tree and an ECO
margin of 10 ps on extraction. This is the partition of the first full
pass, signed off in the whole run of runs/signoff_part_1.rst.

2. Results
==========

The run took about 9 minutes on 8 threads to GDS and views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Chains
     - 12, of 3,357 to 3,359 cells with the lockup latch
   * - Tree of clk: latency, skew
     - 395.8 to 404.1 ps, 8.2 ps
   * - Tree of ring_clk: latency, skew
     - 124.1 to 124.7 ps, 0.5 ps
   * - Worst setup and hold after the tree, before the repair
     - -9.32 ps, -66.20 ps
   * - Hold buffers after the tree, at global routing, in the ECO
     - 4,215, 2,790, 2,697
   * - Utilization after global routing
     - 67.4%
   * - Global-route edges over the adjusted capacity
     - 1,846, all with free tracks
   * - ECO stage, flow corners on extraction, before and after
     - setup +14.16 and +14.16 ps, hold +8.64 and +11.96 ps
   * - Nets routed again in the ECO, final detailed-route violations
     - 6,109, 0
   * - Components in the final DEF, fillers and taps included
     - 429,244

Against run 11 the repair after the tree added 4,215 hold buffers instead
of 22,919.
