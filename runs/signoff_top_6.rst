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

The run ended at 05:13 (196 minutes), in SIGNOFF PASS::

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
   PASS  drc          3 of 3 items passed, 11721 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alcyone_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole run of the top that passes every check. DRC finds
no marker beyond the rules that stock blocks break (794,835 markers in 19
such rules, not judged) on 583 of the die's 2,914 windows: the three
rules of run 4 (M6.W.2, M4.W.3, M4.S.2) are gone with the grid fixes of
top routing run 12 and partition routing run 14. Levels passes on the
partition's whole run 5, and the goals pass (channel pass 4,227 cycles,
vector latency 38, self-test 5,135). The figures were written to
runs/signoff.csv by the command.

Figures from the run's report.json:

- Slack (ns), timed with the partition's views: setup +0.0252, hold
  +0.0115.
- Clock: latency 0.596 ns, skew 0.045 ns, port skew 0.012 ns.
- Static drop, with each partition's power from its own run: VDD 0.805%
  (5.63 mV, at u_part3), VSS 0.956% (6.69 mV, at an input buffer of the
  spine's south edge). Summed over the levels (``make check-ir``, run
  after the run ended): VSS 1.189%, within 3%.
- Power over the workload 607.8 mW; cells of all levels 772,225.
- Mutants 26 of 30 (86.7%) and 15 of 20 in control logic (75%).
- Coverage: lines 98.67%, branches 97.81%.

The row alcyone_top:drc was taken out of signoff/pending.
