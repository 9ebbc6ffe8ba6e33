=======================================
Partition whole sign-off, run 4
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` on partition
routing run 13, rebuilt from a clean build folder on 2026-12-22 with
``make handoff`` (9 minutes; ECO figures setup +17.37 ps and hold
+12.01 ps, and the top's final DEF, equal to those of the earlier builds).
signoff/pending held no row for the partition. The run started at 16:21
and ended at 18:15 with nothing else running beside it but a two-minute
flat timing check (``doc/flat_timing.rst``, run E) during the routing
check. The peak memory in use on the machine was 43.4 GB of 47 GB, at
16:30, while three simulator builds ran.

2. Results
==========

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 115 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 735 s
   PASS  crossings    7 of 7 items passed, 1307 s
   PASS  macros       7 of 7 items passed, 1879 s
   PASS  lvs          7 of 7 items passed, 2415 s
   PASS  parasitics   3 of 3 items passed, 2889 s
   PASS  electrical   19 of 19 items passed, 2890 s
   PASS  power        4 of 4 items passed, 2899 s
   PASS  slack        54 of 54 items passed, 2919 s
   PASS  corners      14 of 14 items passed, 2923 s
   PASS  rtl          7 of 7 items passed, 3148 s
   PASS  gatesim      22 of 22 items passed, 3409 s
   PASS  ir           2 of 2 items passed, 3990 s
   PASS  drc          3 of 3 items passed, 4268 s
   PASS  mutants      2 of 2 items passed, 4355 s
   PASS  routing      6 of 6 items passed, 5905 s
   PASS  exceptions   3 of 3 items passed, 6202 s
   PASS  constrained  26 of 26 items passed, 6214 s
   PASS  clocks       24 of 24 items passed, 6214 s
   PASS  sdc          33 of 33 items passed, 6215 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alcyone_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off by the command. runs/signoff.csv was written
by this run (``--record``) and is committed as the command wrote it; later
runs compare their main figures with it.

Figures from the run's report.json:

- Slack (ns): setup +0.0244 (func and bist, SS), hold +0.0119 (func and
  bist, FF); shift setup +4.5895 at SS, hold +0.0119 at FF.
- Clock: latency 0.371 ns, skew 0.028 ns, port skew 0.007 ns.
- Static drop 0.174% (1.22 mV); DRC 0; router violations 0.
- Power over the workload 143.75 mW (leakage 0.98 mW, clock 18.50 mW,
  SRAMs 28.80 mW).
- Coverage: lines 98.36%, branches 97.19%. Mutants 90% of the draw, 95%
  of the control logic.
- Cells: 185,019 after synthesis, 211,034 placed; cell area 33,317 um2 on
  a 205.20 x 304.56 um die (utilization 67.2%); wire 1.360 m.

3. Against run 3
================

Run 3 on the same layout failed only the record check, for want of a row in
runs/signoff.csv. Run 4 differs only in ``--record``. It took 104 minutes,
against 161 for run 3; the routing check printed at 5,905 s here and at
9,372 s in run 3, whose first 12 minutes were shared with a top LVS run.
The check times of the two runs were not broken down further.
