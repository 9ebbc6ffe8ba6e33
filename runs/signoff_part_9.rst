=======================================
Partition whole sign-off, run 9
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 4 (``make signoff`` in a fresh clone of commit 91b6792 with
an empty home folder, runs/release_4.rst), on 2026-12-24 from 16:28 to
18:15 UTC (107 minutes), alone on the machine. The flow rebuilt the
partition from the RTL in the clone and wrote the same final DEF as
partition routing run 17 (35a2e198...); the partition's RTL is unchanged.
The bench is the top bench of commit 50deeb3, whose spine chooses each
pass's rotation with its first matrix and whose ``pass_after_pass`` holds
two restarted passes and data behind each pass behind a pass.
``signoff/pending`` is empty.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, grid, design (14 of 14), macros
   PASS  bench        16 of 16 items passed, 306 s
         note: the runs took 43 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  crossings    7 of 7 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 1109 s
   PASS  lvs          7 of 7 items passed, 1270 s
   PASS  coverage     3 of 3 items passed, 1744 s
   PASS  parasitics, electrical, slack (54 of 54), corners, power, rtl
   PASS  gatesim      24 of 24 items passed, 3733 s
   PASS  ir           2 of 2 items passed, 3941 s
   PASS  drc          3 of 3 items passed, 4425 s
         note: the deck ran on 131 of the die's 651 windows
   PASS  mutants      2 of 2 items passed, 4613 s
         note: survivor 12, 16, 25 (all)
   PASS  exceptions, constrained, clocks, sdc, routing, goals
   N/A   rebuilt, lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS alcyone_part: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The partition is signed off on the current RTL. Against whole run 8 the
bench, coverage, mutant and gate-level checks now pass, since
``pass_after_pass`` passes. The surviving mutants are 12, 16 and 25 of
the draw, as in the probe of runs/mutants.rst, section 19.

The command rewrote six of the partition's figures in runs/signoff.csv:
``bench_channel_pass_cycles`` 4,229 (4,235), ``bench_channel_latency_cycles``
132 (138), ``bench_backpressure_stall_cycles`` 245 (241), the idle window
12,556 to 13,428 ns (12,561 to 13,433) and ``power_mw`` 154.45 (154.401).
Setup +23.1 ps at SS and hold +12.0 ps at FF are unchanged.

3. Not checked here
===================

``lock`` read no lock folder in the clone. ``levels`` and ``record`` have
nothing to judge at this level, the kit has no antenna rules, and DRC ran
on the command's sample of windows, not the whole die.
