=================================
Top whole sign-off, run 9
=================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 8`` as the second step
of release run 3 (runs/release_3.rst), on 2026-12-24 from 12:56 to 14:04
UTC (68 minutes), after partition whole run 8 (runs/signoff_part_8.rst).
The flow rebuilt the top in the clone and wrote the same final DEF as top
routing run 18 (d7249183...). The target's checks that read only the
layouts ran beside it and passed.

2. Results
==========

::

   PASS  size, placement, structure, design (14 of 14), equiv (6 of 6)
   PASS  grid, crossings (10 of 10)
   OPEN  coverage     1 of 2 items passed, 703 s
   PASS  macros, parasitics, electrical
   PASS  slack        63 of 63 items passed, 951 s
   PASS  corners, power, clocks, constrained, exceptions, rtl
   OPEN  bench        15 of 16 items passed, 1101 s
   OPEN  gatesim      22 of 24 items passed, 1102 s
   PASS  sdc
   OPEN  mutants      0 of 1 items passed, 1114 s
   PASS  routing, ir, lvs
   PASS  drc          3 of 3 items passed, 4040 s
         583 of the die's 2,914 windows; 811,707 markers in 19 stock
         rules, not judged
   OPEN  levels       0 of 1 items passed
         fail alcyone_part: build/signoff/alcyone_part/report.json says OPEN
   OPEN  goals        3 of 4 items passed
         fail bench_channel_pass_cycles: 4235 (at most 4230)
   SIGNOFF OPEN alcyone_top (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, levels, goals

Every open item is the listed miss of the pass behind a pass
(``pass_after_pass``, specification section 6.3) or follows from it, as
in whole run 8 (runs/signoff_top_8.rst). The eleven other runs, with the
two scenarios of commit 154f068, pass in the bench and on both netlists.
The figures written to runs/signoff.csv are equal to those of whole run 8
(setup +8.4 ps at SS, hold +11.8 ps at FF); the file did not change.
DRC ended last, 4,040 s into the run, on the same 583 windows as run 8.
