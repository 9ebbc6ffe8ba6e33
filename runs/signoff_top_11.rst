=======================================
Top whole sign-off, run 11
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 8`` in release run 5
(``make signoff`` in a fresh clone of commit f7d2e95 with an empty home
folder, runs/release_5.rst), on 2026-12-25 from 01:23 to 02:51 UTC (88
minutes), after partition whole run 10 and beside the project's
check-targets-final, test-reset, test-scan and test-reset-gate, which
ended by 01:25. The flow rebuilt the top in the clone and wrote the same
final DEF as top routing run 20 (3cb48461...), on the partition of
partition routing run 17. ``signoff/pending`` lists the miss of
``pass_after_pass`` and the checks it holds up.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  placement, size, structure, design (14 of 14), grid
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  crossings    10 of 10 items passed, 306 s
   PASS  parasitics, electrical
   PASS  slack        63 of 63 items passed, 457 s
         note: timed by the project's Liberty views as given, not flat:
         alcyone_part
   PASS  corners, rtl, macros
   OPEN  coverage     1 of 2 items passed, 1041 s
         error run: run test=pass_after_pass of alcyone_tb does not pass
   OPEN  bench        15 of 16 items passed, 1047 s
         fail run/test=pass_after_pass: BENCH FAIL pass_after_pass: pass
         behind a pass that paused before a half 0 took 4234 cycles from
         the first offer to the last R (limit 4230)
         note: the runs took 53 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  power        4 of 4 items passed, 1426 s
   OPEN  gatesim      22 of 24 items passed, 1428 s
         fail synth/test=pass_after_pass, final/test=pass_after_pass:
         fails from seed1, seed2, seed3, ones (4234 cycles)
   OPEN  mutants      0 of 1 items passed, 1430 s
         error run: with no mutant on, run test=pass_after_pass of
         alcyone_tb does not pass on the RTL as Yosys reads it
   PASS  exceptions, clocks, constrained, sdc, routing
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  lvs          7 of 7 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 5279 s
         note: the deck ran on 583 of the die's 2914 windows
   OPEN  levels       0 of 1 items passed
         fail alcyone_part: build/signoff/alcyone_part/report.json says
         OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed
         fail bench_channel_pass_cycles: 4234 (at most 4230)
   N/A   frozen, rebuilt, lock, antenna, faults, record
   SIGNOFF OPEN alcyone_top (not signed off): 22 passed; open: bench,
   coverage, mutants, gatesim, levels, goals; not applicable: lock,
   frozen, antenna, rebuilt, faults, record

Every check that fails is listed in ``signoff/pending`` or, for
``levels``, follows from the partition's OPEN result; all come from the
one miss of ``pass_after_pass``, the pass behind a pass whose input paused
for one cycle (4,234 cycles against 4,230). The other eleven runs pass in
the bench check and on both netlists from all four starts, the three
reset runs included. Coverage and mutants are not judged while a run
fails. All physical and timing checks pass.

Figures that the command rewrote in runs/signoff.csv against whole run
10: setup slack +55.5 ps at SS (+10.3), hold slack +10.5 ps at FF
(+10.0), ``bench_channel_pass_cycles`` 4,234 (4,229),
``bench_channel_latency_cycles`` 139 (132; the workload's paused pass has
matrices that wait 7 cycles for their grid),
``bench_backpressure_stall_cycles`` 241 (245), the idle window 19,536 to
20,408 ns (12,556 to 13,428; the workload is longer), synthesized cells
38,115 (37,062), cell area 6,942 um2 (6,846.97), wire length 612,490 um
(618,609), timed endpoints 66,587 (66,431) and power 664.036 mW
(647.259).

3. Not checked here
===================

``lock`` read no lock folder in the clone, nothing is frozen or listed
under [[rebuilt]] or [[fault]], and the kit has no antenna rules. DRC ran
on the command's sample of windows, not the whole die. Slack inside the
partitions is timed by their views here; flat timing across both levels
is the project's ``make check-flat`` (runs/release_5.rst). Coverage and
the mutant check did not run (see above).
