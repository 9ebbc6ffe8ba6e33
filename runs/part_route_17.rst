====================================
Partition routing, run 17
====================================

1. What was run
===============

Partition routing run 16 unchanged in its scripts and settings, on the
partition RTL of commit f78ec44: a matrix takes over the lanes only in the
cycle before its first lane operation (``lanes_due`` of the channel
controller), so that a channel pass behind data needs no drain in the
spine (specification, section 6.3, and datapath, section 7.6). ``make
part-views FLOW_CORES=8`` rebuilt the partition from synthesis to GDS and
its three timing views on 2026-12-24, in 13 minutes. The same command on
the RTL before that change, earlier on the same day on a new machine,
gave the final DEF of run 16 again (sha256 7ed0d1ca...), so the flow
repeats exactly at 8 threads.

2. Results
==========

The table below compares the runs, from the flow's logs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - ECO stage on extraction, before and after the repair
     - setup +2.19 ps, hold +9.60 ps; +2.17 ps, +12.14 ps
     - setup +12.46 ps, hold +8.51 ps; +12.45 ps, +12.12 ps
   * - Final detailed-route violations
     - 0
     - 0
   * - Components in the final DEF, fillers and taps included
     - 436,693
     - 436,380
   * - Final DEF sha256
     - 7ed0d1ca...
     - 35a2e198...

A comment change in ``qrd_factor_store.sv`` later in the day made the
flow synthesize the partition again, and the final DEF came out the same
(35a2e198...). The sign-off command's slack check decides the margin; the
partition's whole runs on this layout are recorded in their own files.

The picture ``part_route_17.png`` shows the routed layout (``make
part-images IMAGE_STAGE=final IMAGE_VIEW=routing``).
