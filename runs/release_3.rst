==================
Release run 3
==================

1. What was run
===============

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6 SIGNOFF_JOBS_TOP=8`` in a fresh
clone of commit df33003 under /var/cache, with an empty build folder and
an empty home folder, alone on the machine, from 11:03:52 to 14:21:56 UTC
on 2026-12-24, with status 0. The commit differs from that of release
runs 1 and 2 (1533d58) in the bench (two scenarios of commit 154f068),
in documents and in run records; the RTL, constraints and flow are the
same.

Synthesis, both layouts and the hand-off files were rebuilt from the RTL
in 10.5 minutes. The final DEFs are those of partition routing run 17
(35a2e198...) and top routing run 18 (d7249183...), byte for byte, so the
flow repeats at 8 threads. The GDS files differ from the build of commit
1533d58 in their checksums only (doc/handoff_manifest.rst, regenerated
from this build).

2. Steps
========

The steps below are from ``build/signoff.times`` and the target's log.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - Partition whole run 8
     - 11:14, 12:56
     - SIGNOFF OPEN: 23 checks pass, open items bench, gatesim, coverage
       and mutants on the listed ``pass_after_pass`` miss
       (runs/signoff_part_8.rst)
   * - make check-targets-final
     - 12:56, 12:57
     - pass (placed utilization 0.666, 12 and 6 chains traced, 48 of 48
       chain ports joined)
   * - make test-reset, test-scan, test-reset-gate
     - 12:57, 12:58
     - pass (scan shift 12 and 54 chains, capture through the bank
       select)
   * - Top whole run 9
     - 12:56, 14:04
     - SIGNOFF OPEN: 22 checks pass, open items only the listed miss and
       what follows from it (runs/signoff_top_9.rst)
   * - make check-flat
     - 14:04, 14:06
     - pass, setup +8.50 ps at SS and hold +11.82 ps at FF in func, 754
       nets unannotated
   * - make check-power
     - 14:06, 14:21
     - pass, 22.010 mW idle against 589.900 mW data, 3.7% (at most 15%)
   * - make check-ir
     - 14:21, 14:21
     - pass, summed over the levels VDD 1.037%, VSS 1.823% (at most 3%)
   * - make check-handoff-timing
     - 14:21, 14:21
     - pass, setup 14.72 ps from the hand-off files against 8.44 ps in
       the top's run, hold 12.05 against 11.81 ps

Every figure equals that of release run 2 (runs/release_2.rst), and the
sign-off command wrote runs/signoff.csv unchanged. Neither level is
signed off, because SIGNOFF OPEN is not SIGNOFF PASS. The command's
``lock`` check read no lock folder in the clone and is N/A there.
