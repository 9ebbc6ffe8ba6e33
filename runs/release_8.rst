==================
Release run 8
==================

1. What was run
===============

A fresh clone of commit 483d5f6 under /var/cache, on a new machine, with
an empty build folder and an empty home folder, on 2026-12-26. Against
release run 7 only the bench has changed: a self-test that starts on an
idle core must count exactly 5,135 cycles (commit 483d5f6), and
``pass_after_pass`` ends with data behind a pass with an odd rotation
(commit da4ae0e). The RTL, constraints and flow are those of release run
7, and ``signoff/pending`` is empty.

``make signoff FLOW_CORES=8`` started at 10:57:43. Synthesis, both
layouts and the hand-off files were rebuilt from the RTL in 7 minutes;
the final DEFs are those of partition routing run 19 (0df95fac...) and
top routing run 22 (6b0986d4...), byte for byte. The target ran from
start to end in one piece and exited 0 at 13:55:45 (about 2 h 58 min),
with the partition's command on 6 cores and the top's on 5; no run was
killed. From 11:10 to 11:25 a dry run of three CI stages ran in another
clone (runs/ci_dry_run.rst, section 12).

2. Steps
========

The steps below are from ``build/signoff.times`` and the logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - Partition whole run 13
     - 11:04, 12:11
     - SIGNOFF PASS, 27 checks pass (runs/signoff_part_13.rst)
   * - make check-targets-final
     - 12:11, 12:11
     - pass (partition sized utilization 0.639 and placed 0.677, 12 and
       6 chains traced, partition 210,931 cells with SLVT 5.6%, spine
       45,904 cells with SLVT 1.9%, chains of 3,452 to 3,453 and 1,723 to
       1,724 flops)
   * - make test-reset, test-scan, test-reset-gate
     - 12:11, 12:12
     - pass (the shift test passed through 54 chains in 3,490 steps; the
       capture test passed and failed on both fault copies; the
       gate-level reset test checked 600 core cycles from each start
       state)
   * - Top whole run 14
     - 12:11, 13:39
     - SIGNOFF PASS, 28 checks pass (runs/signoff_top_14.rst)
   * - make check-flat
     - 13:39, 13:40
     - pass, setup +25.09 ps at SS and hold +11.78 ps at FF in func and
       bist, 682 nets unannotated
   * - make check-power
     - 13:40, 13:56
     - pass, 22.710 mW idle against 601.300 mW data, 3.8% (at most 15%)
   * - make check-ir
     - 13:56, 13:56
     - pass, summed over the levels VDD 1.047%, VSS 1.767% (at most 3%);
       top VDD 0.893%, VSS 1.518%; partition VDD 0.154%, VSS 0.249%
   * - make check-handoff-timing
     - 13:56, 13:56
     - pass: setup at SS in func and bist +30.19 ps from the hand-off files
       against +24.78 ps in the top's run (+5.41 ps, tolerance 17.02 ps);
       hold 12.65 against 11.77 ps; shift setup 726.45 against 722.39 ps

Both levels are signed off on the RTL of commit 2cf9435 and the bench of
commit 483d5f6: partition whole run 13 and top whole run 14 end SIGNOFF
PASS, and the project's flat timing, idle power, summed drop and hand-off
timing checks pass. The figures of the project's checks equal those of
release run 7. The top's mutant check now catches 27 of 30 (mutant 20,
which survived whole run 13, is caught), and both bench checks read
``bench_bist_cycles`` 5,135. The sign-off commands wrote their figures to
the clone's runs/signoff.csv (``--record``), which then read the same as
the committed file. doc/handoff_manifest.rst was written again by this
build; its GDS checksums differ from release run 7's at the same sizes,
and its other files' checksums are unchanged.

3. Not checked here
===================

The command's ``lock`` check read no lock folder in the clone and is N/A
there. DRC ran on the command's sample of windows at each level. The
hand-off check compares its worst path, the input path from ``in_valid``
to the input port's ``slot_count``, with the top's register-path figure,
so its pass does not show that the two readings of the port paths agree
(README, section 2).
