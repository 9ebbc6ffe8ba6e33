=======================================
Partition whole sign-off, run 5
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` on partition
routing run 14 (the trimmed vias onto the SRAMs' supply pins,
runs/part_route_14.rst), built from a clean build folder with
``make handoff`` on 2026-12-22. It started at 22:56 and ended at 01:57
(181 minutes, against 104 for run 4). In its first half hour two DRC
probes ran beside it (runs/part_route_14.rst); one was ended by the memory
limit, and the run itself was not disturbed.

2. Results
==========

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 139 s
   PASS  placement    4 of 4 items passed, 198 s
   PASS  structure    7 of 7 items passed, 210 s
   PASS  grid         7 of 7 items passed, 248 s
   PASS  bench        15 of 15 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 649 s
   PASS  macros       7 of 7 items passed, 1130 s
   PASS  equiv        6 of 6 items passed, 1131 s
   PASS  lvs          7 of 7 items passed, 1299 s
   PASS  crossings    7 of 7 items passed, 1962 s
   PASS  power        4 of 4 items passed, 4434 s
   PASS  electrical   19 of 19 items passed, 4579 s
   PASS  parasitics   3 of 3 items passed, 4580 s
   PASS  slack        54 of 54 items passed, 4609 s
   PASS  corners      14 of 14 items passed, 4614 s
   PASS  rtl          7 of 7 items passed, 4752 s
   PASS  gatesim      22 of 22 items passed, 5290 s
   PASS  ir           2 of 2 items passed, 6134 s
   PASS  drc          3 of 3 items passed, 6837 s
   PASS  mutants      2 of 2 items passed, 6965 s
   PASS  routing      6 of 6 items passed, 10376 s
   PASS  exceptions   3 of 3 items passed, 10815 s
   PASS  clocks       24 of 24 items passed, 10821 s
   PASS  constrained  26 of 26 items passed, 10821 s
   PASS  sdc          33 of 33 items passed, 10823 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alcyone_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition is signed off again on its rebuilt layout. Figures from the
run's report.json, written to runs/signoff.csv by the command:

- Slack (ns): setup +0.0207 at SS (func and bist), hold +0.0118 at FF.
  Run 4 read +0.0244 and +0.0119.
- Clock: latency 0.336 ns at SS, skew 0.030 ns, port skew 0.014 ns.
- Static drop: VDD 0.171% (1.19 mV), VSS 0.233% (1.63 mV), against 1%.
- DRC: no marker beyond the rules that stock blocks break (151,566
  markers in 12 such rules), on 131 of the die's 651 windows.
- Routing: 0 opens of 222,420 signal nets, 0 shorts, 0 rule violations.
- Mutants 27 of 30 (90%) and 19 of 20 in control logic (95%); the
  survivors are at the same places as those of the second partition draw
  in runs/mutants.rst, section 4 (mutants 12, 16, 25 and 108).
- Coverage: lines 98.36%, branches 97.19%.
- Cells 208,816 placed (184,062 logic), utilization 67.1%, power over the
  workload 144.8 mW.
