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
     - 07:57, running
     - recorded in runs/signoff_top_8.rst when it ends
   * - make check-flat, check-power, check-ir, check-handoff-timing
     - after the top's run
     - not yet run
