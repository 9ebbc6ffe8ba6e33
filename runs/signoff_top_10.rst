=======================================
Top whole sign-off, run 10
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 8`` in release run 4
(``make signoff`` in a fresh clone of commit 91b6792 with an empty home
folder, runs/release_4.rst), on 2026-12-24 from 18:15 to 19:48 UTC (93
minutes), after partition whole run 9 and beside the project's
check-targets-final, test-reset, test-scan and test-reset-gate, which
ended by 18:17. The flow rebuilt the top in the clone and wrote the same
final DEF as top routing run 19 (b9b6b955...), on the partition of
partition routing run 17. ``signoff/pending`` is empty.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, design (14 of 14)
   PASS  crossings    10 of 10 items passed, 236 s
   PASS  grid, parasitics, electrical
   PASS  slack        63 of 63 items passed, 337 s
         note: timed by the project's Liberty views as given, not flat:
         alcyone_part
   PASS  corners, macros
   PASS  equiv        6 of 6 items passed, 993 s
   PASS  bench        16 of 16 items passed, 1048 s
         note: the runs took 48 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  exceptions, constrained, clocks, sdc, rtl, routing
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  power        4 of 4 items passed, 1479 s
   PASS  coverage     3 of 3 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 1670 s
         note: survivor 2, 9, 13 (all); 96, 99, 106, 107 (control)
   PASS  ir           2 of 2 items passed, 1936 s
   PASS  lvs          7 of 7 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 5559 s
         note: the deck ran on 583 of the die's 2914 windows
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   frozen, rebuilt, lock, antenna, faults, record
   SIGNOFF PASS alcyone_top: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

The top is signed off on the current RTL, on the partition of whole run
9 (SIGNOFF PASS), so ``levels`` passes. Against whole run 9 the bench,
gate-level, coverage, mutant and goal checks now pass: the workload's
longest pass takes 4,229 cycles (goal 4,230). The mutant survivors are
those of the probe in runs/mutants.rst, section 19.

Figures that the command rewrote in runs/signoff.csv against whole run 9:
setup slack +10.3 ps at SS (+8.4), hold slack +10.0 ps at FF (+11.8),
``bench_channel_pass_cycles`` 4,229 (4,235),
``bench_channel_latency_cycles`` 132 (138), synthesized cells 37,062
(36,096), cell area 6,846.97 um2 (6,819.84), wire length 618,609 um
(612,141), timed endpoints 66,431 (66,131) and power 647.259 mW
(647.187).

3. Not checked here
===================

``lock`` read no lock folder in the clone, nothing is frozen or listed
under [[rebuilt]] or [[fault]], and the kit has no antenna rules. DRC ran
on the command's sample of windows, not the whole die. Slack inside the
partitions is timed by their views here; flat timing across both levels
is the project's ``make check-flat`` (runs/release_4.rst).
