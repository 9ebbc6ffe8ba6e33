=======================================
Partition whole sign-off, run 10
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 5 (``make signoff`` in a fresh clone of commit f7d2e95 with
an empty home folder, runs/release_5.rst), on 2026-12-24 and 25 from
23:32 to 01:23 UTC (110 minutes), alone on the machine. The flow rebuilt
the partition from the RTL in the clone and wrote the same final DEF as
partition routing run 17 (35a2e198...); the partition's RTL is unchanged.
The bench is the top bench of commit 3d11de2, whose spine chooses a
pass's first partition from its copy of the partitions' grids and whose
``pass_after_pass`` holds passes behind paused passes. ``signoff/pending``
lists that run's miss and the checks it holds up.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, grid, design (14 of 14), macros
   OPEN  bench        15 of 16 items passed, 291 s
         fail run/test=pass_after_pass: BENCH FAIL pass_after_pass: pass
         behind a pass that paused before a half 0 took 4234 cycles from
         the first offer to the last R (limit 4230)
         note: the runs took 60 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  equiv        6 of 6 items passed, 730 s
   OPEN  coverage     1 of 2 items passed, 776 s
         error run: run test=pass_after_pass of alcyone_tb does not pass
   PASS  crossings    7 of 7 items passed, 866 s
   PASS  lvs          7 of 7 items passed, 1566 s
   OPEN  mutants      0 of 1 items passed, 2160 s
         error run: with no mutant on, run test=pass_after_pass of
         alcyone_tb does not pass on the RTL as Yosys reads it
   PASS  macros, rtl, electrical, parasitics, slack (54 of 54), corners,
         power
   OPEN  gatesim      22 of 24 items passed, 3805 s
         fail synth/test=pass_after_pass, final/test=pass_after_pass:
         fails from seed1, seed2, seed3, ones (4234 cycles)
   PASS  ir           2 of 2 items passed, 4053 s
   PASS  drc          3 of 3 items passed, 4289 s
         note: the deck ran on 131 of the die's 651 windows
   PASS  routing, exceptions, constrained (26), clocks (24), sdc (33),
         goals
   N/A   rebuilt, lock, frozen, antenna, levels, faults, record
   SIGNOFF OPEN alcyone_part (not signed off): 23 passed; open: bench,
   coverage, mutants, gatesim; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults, record

Every check that fails is listed in ``signoff/pending``, all from the one
miss of ``pass_after_pass``: the pass behind a pass whose input paused for
one cycle takes 4,234 cycles against 4,230. The other eleven runs pass in
the bench check and on both netlists from all four starts, the three reset
runs included. Coverage and mutants are not judged while a run fails.

The command rewrote six of the partition's figures in runs/signoff.csv:
``bench_channel_pass_cycles`` 4,234 (4,229), ``bench_channel_latency_cycles``
139 (132; the workload's paused pass has matrices that wait 7 cycles for
their grid), ``bench_backpressure_stall_cycles`` 241 (245), the idle
window 19,536 to 20,408 ns (12,556 to 13,428; the workload is longer) and
``power_mw`` 158.51 (154.45). Setup +23.1 ps at SS and hold +12.0 ps at FF
are unchanged.

3. Not checked here
===================

``lock`` read no lock folder in the clone. ``levels`` and ``record`` have
nothing to judge at this level, the kit has no antenna rules, and DRC ran
on the command's sample of windows, not the whole die. Coverage and the
mutant check did not run (see above).
