==================
Release run 7
==================

1. What was run
===============

A fresh clone of commit bdd3ae0 under /var/cache, with an empty build
folder and an empty home folder, on 2026-12-25. Against release run 6 the
partitions serve a matrix in the row-scale unit and in output-scaling
units 0 and 1 within 7 cycles, so that a partition's starts lag its
arrivals by 1 cycle at most (commit 2cf9435), ``pass_after_pass`` holds
passes behind close input pauses, the top's sign-off command runs on 5
cores by default, and ``signoff/pending`` is empty.

``make signoff FLOW_CORES=8`` started at 10:57:51. Synthesis, both
layouts and the hand-off files were rebuilt from the RTL in 11 minutes;
the final DEFs are those of partition routing run 19 (0df95fac...) and
top routing run 22 (6b0986d4...), byte for byte. The target ran
from start to end in one piece and exited 0 at 15:44:04 (about 4 h 46
min), with the partition's command on 6 cores and the top's on 5; no run
was killed. Short single-thread simulations, and from 15:19 a dry run of
the CI in another clone, ran beside it.

2. Steps
========

The steps below are from ``build/signoff.times`` and the logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - Partition whole run 12
     - 11:08, 13:09
     - SIGNOFF PASS, 27 checks pass (runs/signoff_part_12.rst)
   * - make check-targets-final
     - 13:09, 13:10
     - pass (partition sized utilization 0.639 and placed 0.677, 12 and
       6 chains traced, 48 of 48 chain ports joined, partition 210,931
       cells with SLVT 5.6%, spine 45,904 cells with SLVT 1.9%, chains
       of 3,452 to 3,453 and 1,723 to 1,724 flops)
   * - make test-reset, test-scan, test-reset-gate
     - 13:10, 13:12
     - pass (the shift test passed through 54 chains in 3,490 steps; the
       gate-level reset test checked 600 core cycles from each start
       state)
   * - Top whole run 13
     - 13:09, 15:14
     - SIGNOFF PASS, 28 checks pass (runs/signoff_top_13.rst)
   * - make check-flat
     - 15:14, 15:17
     - pass, setup +25.09 ps at SS and hold +11.78 ps at FF in func and
       bist, 682 nets unannotated
   * - make check-power
     - 15:17, 15:43
     - pass, 22.710 mW idle against 601.300 mW data, 3.8% (at most 15%)
   * - make check-ir
     - 15:43, 15:43
     - pass, summed over the levels VDD 1.047%, VSS 1.767% (at most 3%);
       top VDD 0.893%, VSS 1.518%; partition VDD 0.154%, VSS 0.249%
   * - make check-handoff-timing
     - 15:43, 15:44
     - pass: setup at SS in func and bist +30.19 ps from the hand-off files
       against +24.78 ps in the top's run (+5.41 ps, tolerance 17.02 ps);
       hold 12.65 against 11.77 ps; shift setup 726.45 against 722.39 ps

Both levels are signed off: partition whole run 12 and top whole run 13
end SIGNOFF PASS, and the project's flat timing, idle power, summed drop
and hand-off timing checks pass. The sign-off command rewrote
runs/signoff.csv (``--record``); the changed figures are listed in the
records of the two whole runs. doc/handoff_manifest.rst was written again
by this build.

``make check-flat`` and ``make check-power`` were also run by hand in the
same clone, beside the top's sign-off once its netlist and parasitics
were written (13:57 to 13:59 and 14:01 to 14:25, with their own output
folders), and ``make check-ir`` and ``make check-handoff-timing`` right
after it (15:15 to 15:16): the same results as the target's own runs
listed above. The flat timing's worst setup path at SS runs from
``in_valid`` to the input port's ``slot_count`` (+25.09 ps); inside each
of the four copies the worst is +30.39 ps. The hand-off check's worst
path is the same input path (+30.19 ps from the hand-off files), whose
budget counts from an earlier reference there than in sign-off (hand-off
timing record, run 4); the check compares it with a register-path
figure, so its pass does not show that the two readings of the port
paths agree.

3. Not checked here
===================

The command's ``lock`` check read no lock folder in the clone and is N/A
there. DRC ran on the command's sample of windows at each level. The
bench of this build is that of commit bdd3ae0; the scenario that commit
da4ae0e added to ``pass_after_pass`` (data behind a pass with an odd
rotation) was not part of it.
