==================
Release run 2
==================

1. What was run
===============

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=8`` in the
clone of commit 1533d58 made for release run 1, with its build kept
(runs/release_1.rst) and an empty home folder, alone on the machine,
started on 2026-12-24 at 06:13 UTC. The flow stage found both levels up
to date and redid the hand-off GDS merge only (final DEFs 35a2e198... and
d7249183..., partition routing run 17 and top routing run 18).

2. Steps
========

The steps below are from ``build/signoff.times`` and the target's log.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - Partition whole run 7
     - 06:15, 07:56
     - SIGNOFF OPEN: 23 checks pass, open items bench, gatesim, coverage
       and mutants on the listed ``pass_after_pass`` miss
       (runs/signoff_part_7.rst)
   * - make check-targets-final
     - 07:56, 07:57
     - pass (SLVT share 2.0% in the partition and 1.3% in the spine,
       placed utilization 0.666, 48 of 48 chain ports joined)
   * - make test-reset, test-scan, test-reset-gate
     - 07:57, 07:57
     - pass (found up to date from release run 1 and redone where their
       inputs changed)
   * - Top whole run 8
     - 07:57, 09:12
     - SIGNOFF OPEN: 22 checks pass, open items only the listed miss and
       what follows from it (runs/signoff_top_8.rst)
   * - make check-flat
     - 09:12, 09:14
     - pass, setup +8.50 ps at SS and hold +11.82 ps at FF in func
   * - make check-power
     - 09:14, 09:32
     - pass, 22.010 mW idle against 589.900 mW data, 3.7% (at most 15%)
   * - make check-ir
     - 09:32, 09:32
     - pass, summed over the levels VDD 1.037%, VSS 1.823% (at most 3%)
   * - make check-handoff-timing
     - 09:32, 09:32
     - pass, setup 14.72 ps from the hand-off files against 8.44 ps in
       the top's run, hold 12.05 against 11.81 ps

The target ended at 09:32 UTC with status 0: every step passed or ended
SIGNOFF OPEN on the listed items. Neither level is signed off, because
SIGNOFF OPEN is not SIGNOFF PASS.
