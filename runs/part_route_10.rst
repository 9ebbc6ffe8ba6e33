====================================
Partition routing, run 10
====================================

1. What was run
===============

The first run with the timing ECO after detailed routing and the 25 ps
hold margin, on the RTL with the assertion guards of the reset test.

2. Results and diagnosis
========================

The ECO stage printed::

   ECO before: setup 46.86 ps, hold -27.79 ps
   [INFO RSZ-0033] No hold violations found.
   ECO: 0 nets taken out for routing again
   ECO after: setup 4.97 ps, hold 21.85 ps

The repair found no hold miss while the stage's own figure showed one,
because the stage had not read its extraction through SPEF: the timer's
figures came from estimates (the cause found in run 9). The run was
stopped while its views were written, since the RTL changed (the reset
of the output queue's sideband register) and the ECO script was mended
to read its extraction through SPEF. Run 11 followed.
