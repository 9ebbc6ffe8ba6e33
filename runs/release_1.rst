==================
Release run 1
==================

1. What was run
===============

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_JOBS_TOP=10`` from a
fresh clone of commit 1533d58, with an empty home folder, started on
2026-12-24 at 05:40 UTC. The flow stage rebuilt both levels from
synthesis to GDS and the hand-off views in 12 minutes, with the final
DEFs of partition routing run 17 (35a2e198...) and top routing run 18
(d7249183...), and the hand-off manifest it wrote is committed.

2. Result
=========

The run did not complete. The partition's command printed these lines
before it was ended::

   PASS  size         2 of 2 items passed, 70 s
   PASS  placement    4 of 4 items passed, 135 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  design       14 of 14 items passed, 179 s
   PASS  grid         7 of 7 items passed, 194 s
   OPEN  bench        15 of 16 items passed, 260 s
   OPEN  mutants      0 of 1 items passed, 268 s
   OPEN  coverage     1 of 2 items passed, 292 s
   /bin/bash: line 26: 27256 Killed    signoff run signoff/alcyone_part.toml --record -j 10

The machine's memory limit ended the partition's command at 06:03 UTC
(10.9 GB resident), and the top's command, which the target then
started, at about 06:07 (12.3 GB), after its size, placement, structure,
design, equiv (6 of 6) and crossings (10 of 10) checks had passed. The
side checks of the target passed: ``make check-targets-final`` (SLVT
share 2.0% in the partition and 1.3% in the spine, placed utilization
0.666), ``make test-reset``, ``make test-scan`` and ``make
test-reset-gate``.

The cause was the load. At 10 cores each command ran several gate-level
model builds at once, up to 8.5 GB each, beside the side checks and
beside a probe of the mutant check (runs/mutants.rst, section 17) that
was started on the same machine. The target's default counts are 6 and
8 again, and release run 2 repeats the target in the same clone alone.
