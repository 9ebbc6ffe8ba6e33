=======================================
Top whole sign-off, run 6
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 6`` on top routing run
13 (runs/top_route_13.rst), with the partition of routing run 14 and its
whole run 5 (SIGNOFF PASS) in build/signoff/alcyone_part, and with no row
in signoff/pending. It started at 01:57 on 2026-12-23, right after the
partition's run. Flat timing run H and the idle power check ran beside it,
after its own netlist and SPEF were written; the summed drop check
(``make check-ir``) was tried and failed for want of the run's
report.json, which is written at the end.

2. Results
==========

The lines that had printed when this record was written, at 03:25, in
the DRC check::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  grid         7 of 7 items passed, 665 s
   PASS  equiv        6 of 6 items passed, 1576 s
   PASS  rtl          6 of 6 items passed, 1576 s
   PASS  parasitics   3 of 3 items passed, 1854 s
   PASS  electrical   19 of 19 items passed, 1862 s
   PASS  slack        63 of 63 items passed, 1878 s
   PASS  corners      14 of 14 items passed, 1879 s
   PASS  crossings    10 of 10 items passed, 1883 s
   PASS  macros       7 of 7 items passed, 2154 s
   PASS  bench        15 of 15 items passed, 2259 s
   PASS  power        4 of 4 items passed, 2296 s
   PASS  coverage     3 of 3 items passed, 2297 s
   PASS  routing      6 of 6 items passed, 2625 s
   PASS  gatesim      22 of 22 items passed, 2699 s
   PASS  lvs          7 of 7 items passed, 2989 s
   PASS  ir           2 of 2 items passed, 3073 s
   PASS  exceptions   3 of 3 items passed, 3123 s
   PASS  constrained  26 of 26 items passed, 3124 s
   PASS  clocks       24 of 24 items passed, 3124 s
   PASS  sdc          33 of 33 items passed, 3126 s
   PASS  mutants      2 of 2 items passed, 4580 s

Every check before DRC passed, as in run 4. The checks drc, levels,
goals, faults and record had not printed, so the run has no verdict here,
and the row alcyone_top:drc stays in signoff/pending.
