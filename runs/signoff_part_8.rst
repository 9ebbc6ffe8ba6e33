=======================================
Partition whole sign-off, run 8
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 3 (``make signoff`` in a fresh clone of commit df33003 with
an empty home folder, runs/release_3.rst), on 2026-12-24 from 11:14 to
12:56 UTC (102 minutes), alone on the machine. The flow rebuilt the
partition from the RTL in the clone and wrote the same final DEF as
partition routing run 17 (35a2e198...). The bench is the twelve-run bench
of commit 154f068, which adds to ``reset_channel`` single tones after a
reset of the idle core and to ``bist`` a self-test cut in its reads by a
reset pulse (runs/mutants.rst, section 17).

2. Results
==========

::

   PASS  size, placement, structure, grid, design (14 of 14)
   OPEN  bench        15 of 16 items passed, 286 s
         fail run/test=pass_after_pass: second pass took 4235 cycles
         from the first offer to the last R (limit 4230)
   OPEN  coverage     1 of 2 items passed, 348 s
   OPEN  mutants      0 of 1 items passed, 578 s
   PASS  crossings, equiv, macros, lvs, rtl, power, electrical, parasitics
   PASS  slack        54 of 54 items passed, 3147 s
   PASS  corners
   OPEN  gatesim      22 of 24 items passed, 3835 s
         fail synth/test=pass_after_pass, final/test=pass_after_pass
   PASS  ir, drc (3 of 3, 4321 s), routing, exceptions, constrained,
         clocks, sdc, goals
   SIGNOFF OPEN alcyone_part (not signed off): 23 passed; open: bench,
   coverage, mutants, gatesim

The open items are those of whole run 7 (runs/signoff_part_7.rst): the
listed miss ``pass_after_pass`` fails in the bench and on both netlists,
and the coverage and mutant checks stop because a run fails with no
mutant on. The eleven other runs, with the two new scenarios, pass in
the bench and on the synthesized and final netlists.

The 27 figures that the command wrote to runs/signoff.csv are equal to
those of whole run 7 (setup +23.1 ps at SS, hold +12.0 ps at FF, 184,913
synthesized cells, 154.4 mW over the workload); the file did not change.

3. Not checked here
===================

The partition's ``levels`` and ``record`` checks have nothing to judge at
this level (N/A). Coverage and mutant figures come from no whole run.
