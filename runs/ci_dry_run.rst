==========
CI dry run
==========

1. What was run
===============

``.ci/run`` ran from a fresh clone of the branch at commit 55370fd in
``/var/cache/alcyone-cidry/clone``, with ``build/`` a plain folder inside
the clone and an empty home, alone on the machine. It started at 19:12:47
on 2026-12-23 and ended at 19:47:41 with exit 0, after 2,094 s. Every
stage passed. The machine's used memory peaked at 25.3 GB, the disk had
85 GB free at the start, and the build folder held 14 GB at the end.

The run used the default counts of ``.ci/run`` for the machine's 15
cores (``CI_JOBS`` 6, ``FLOW_CORES`` 5, ``BENCH_CORES`` 3,
``REPORT_CORES`` 2, ``EQUIV_ROUTED_THREADS`` 2), with the top's early
check on 2 cores and, since commit 55370fd, the partition's on 4
(``EARLY_CORES_alcyone_part``). The partition's bench check ended 5 s
after its flow, so for those 5 s 17 cores were pinned.

The dry run before it, of commit 1c8be34 with the partition's early check
on 2 cores and other jobs of up to four cores beside it, passed every
stage in 3,090 s (18:17:53 to 19:09:23); its early check ended last,
after 2,358 s. The route checks of both runs read the same slacks to the
hundredth of a picosecond, since the flow ran on the same five cores.

The CI run of the previous stop, on an earlier commit, failed on two
stages. The top's flow could not write its tree-stage database (``No
space left on device``): the machine's disk was then nearly full of
other build folders, which have since been removed. The partition's
routed proof ended undecided at its time limit (2,692 s) while the disk
was full; in both dry runs the same stage passed in about 3 minutes.
``.ci/run`` now prints the free space at its start and on a failure.

2. Stage times
==============

The table below is ``build/ci/logs/stages.txt`` of the run. A later run
replaces it as a whole, with the start and end times of section 1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - End
     - Seconds
     - Status
   * - synth-part
     - 19:12:57
     - 19:13:53
     - 56
     - pass
   * - synth-top
     - 19:13:53
     - 19:14:01
     - 8
     - pass
   * - part-place
     - 19:14:01
     - 19:17:45
     - 224
     - pass
   * - units
     - 19:12:57
     - 19:20:37
     - 460
     - pass
   * - part-flow
     - 19:17:45
     - 19:31:37
     - 832
     - pass
   * - bench-part
     - 19:12:57
     - 19:31:42
     - 1,125
     - pass
   * - part-equiv
     - 19:31:37
     - 19:34:38
     - 181
     - pass
   * - top-flow
     - 19:31:37
     - 19:36:51
     - 314
     - pass
   * - bench-top
     - 19:12:57
     - 19:37:06
     - 1,449
     - pass
   * - top-equiv
     - 19:36:51
     - 19:37:08
     - 17
     - pass
   * - targets
     - 19:37:15
     - 19:37:36
     - 21
     - pass
   * - top-route
     - 19:36:51
     - 19:37:39
     - 48
     - pass
   * - scan
     - 19:37:32
     - 19:39:07
     - 95
     - pass
   * - part-route
     - 19:36:51
     - 19:39:09
     - 138
     - pass
   * - part-early
     - 19:20:37
     - 19:44:33
     - 1,436
     - pass
   * - top-early
     - 19:36:51
     - 19:47:41
     - 650
     - pass

The top's early check ended last (650 s from the end of the top's flow);
the partition's ended at 19:44:33, after 1,436 s on 4 cores against
2,358 s on 2 in the run before. The unit stage also runs the twelve bench
runs in the four-state simulator (``make test-bench4``).

3. Results
==========

Both levels routed with an empty router DRC report, no unrouted net and
no open supply pin, and every worst slack of the final report was
positive. The slack figures below are the flow's final report, not the
sign-off command's; the layouts are those of five flow cores, which
differ from the eight-core layouts of the main build (partition routing
run 16, top routing run 15).

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
     - Route check
   * - ``alcyone_part``
     - +1.98 ps
     - +12.14 ps
     - +4602.50 ps
     - pass
   * - ``alcyone_top``
     - +33.28 ps
     - +8.70 ps
     - +738.91 ps
     - pass

The bist mode gave the func figures at both levels. The equivalence checker
found the routed netlist of each level equivalent to its RTL (exit 0), the
partition in 181 s and the top in 17 s. The scan shift test passed through
all 54 top chains, and the floorplan and scan target check passed.

The sign-off command's bench checks passed at both levels on the twelve-run
bench with the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and control
     - Coverage, lines and branches
   * - ``alcyone_part``
     - 90.0%, 100.0%
     - 98.36%, 97.19%
   * - ``alcyone_top``
     - 86.7%, 75.0%
     - 98.67%, 97.81%

4. Checks seen to fail
======================

The route check was run by hand on bad inputs taken from real reports of a
routed build of this branch in another folder. Each bad input ended with
``ROUTE CHECK FAIL`` and exit 1. The negative slack passed, marked open,
once a trial row listed it in a copy of the pending list. The table gives
each input and the line of the check that reported it.

.. list-table::
   :header-rows: 1

   * - Input
     - Line of the check
   * - The router's DRC report of the top after one cell was moved onto its
       neighbour, cut to its first violation (metal spacing on M1)
     - ``FAIL 1 router DRC violations in .../one_violation.rpt``
   * - The top's final database with the wire of ``ring_out[0]`` removed
     - ``FAIL 1 unrouted nets in .../top.nets.txt``
   * - The partition's func SS slack log with the worst setup slack set to
       -3.20 ps
     - ``FAIL setup/func/SS: -3.20 ps, not listed in signoff/pending``
   * - The same, with ``alcyone_part:slack:setup/func/SS`` listed
     - ``slack  setup/func/SS  -3.20 ps  open (alcyone_part:slack:setup/func/SS)``
   * - Slack logs of the bist mode missing
     - ``FAIL .../bist.SS.log: no slack log``

``make equiv-fault`` ran on the same build. With the outputs of the cells
that drive ``ring_out[0]`` and ``ring_out[1]`` exchanged, the checker
ended NOT EQUIVALENT (exit 1) on ``ring_out[0]`` at both levels, in 100 s
at the top (two threads) and in 647 s at the partition (four threads).

5. First attempt
================

A first dry run at commit 558a49b, with the same counts but
``REPORT_CORES`` and ``EQUIV_ROUTED_THREADS`` at 4, stopped after 41
minutes. The top's stage failed in 2 s, because under ``make -j`` the
top's stage stamps were taken before the floorplan generator had written
``root_gates.tcl``. The flow stages now run their targets one at a time.
Its other stages passed: the partition's bench check in 1,861 s, the top's
in 2,345 s, the partition's flow in 1,360 s and the partition's proof in
92 s.

6. Not checked
==============

The run took 2,094 s against the aim of 30 minutes (1,800 s); the top's
bench check (1,449 s) and the chain of synthesis, the partition's
placement and flow and the top's flow and early check (2,084 s) set its
length. The route check reads the flow's own timing report, whose
partition setup slack here (+1.98 ps) is that of the five-core layout,
not of the sign-off command. The early check ran on the placed DEFs only,
and the scan shift test on the placed, not the routed, DEFs.

7. Dry run of commit e68bb2a
============================

The CI run of commit 96a7eae failed in its units stage alone: the test
``test_document_reads_the_layout`` found no DEF file named on the first
line of the self-test map, which had been regenerated with a description
of the runs in place of the file names. Commit df33003 regenerated both
maps with a first line that names the DEF files and the runs.

``.ci/run`` then ran from a fresh clone of commit e68bb2a under
/var/cache, alone on the machine, with the default counts, on
2026-12-24 from 14:47:55 to 15:07:14 UTC (1,159 s), and exited 0 with all
sixteen stages passed.

8. Dry run of commit d09583b
============================

With ``signoff/pending`` empty, the bench stages now run the sign-off
command's coverage and mutant checks of both levels in full. ``.ci/run``
ran from a fresh clone of commit d09583b under /var/cache, alone on the
machine, with the default counts, on 2026-12-24 from 20:32:21 to
20:51:28 UTC (1,147 s from the first stage), and exited 0 with all
sixteen stages passed. ``bench-part`` took 875 s and ``bench-top`` 1,063
s; ``part-early`` ended last, after 810 s.

9. Dry run of commit a36a75d
============================

With ``signoff/pending`` listing the miss of ``pass_after_pass``, the
bench stages run the sign-off command's bench, coverage and mutant checks
of both levels, which end SIGNOFF OPEN on the listed rows (exit 0), and
``test-bench4`` in the unit stage reads ``pass_after_pass`` as open.
``.ci/run`` ran from a fresh clone of commit a36a75d under /var/cache,
alone on the machine, with the default counts and an environment holding
only ``PATH``, on 2026-12-25 from 03:24:51 to 03:41:19 UTC, and exited 0
after 988 s with all sixteen stages passed. ``bench-part`` took 294 s and
``bench-top`` 440 s, since coverage and mutants stop at the failing run;
``part-early`` ended last, after 655 s.

10. Dry run of commit 6f519f5
=============================

With ``signoff/pending`` empty, the bench stages run the sign-off
command's design, bench, coverage and mutant checks of both levels to the
end, and each ends SIGNOFF PARTIAL with those four checks passed (exit
0); ``test-bench4`` in the unit stage runs the grid copy check as a root
of its own and passes all twelve runs. ``.ci/run`` ran from a fresh clone
of commit 6f519f5 under /var/cache, alone on the machine, with the
default counts and an environment holding only ``PATH``, on 2026-12-25
from 09:11:40 to 09:28:19 UTC, and exited 0 with all sixteen stages
passed. ``bench-top`` ended last, after 999 s, and ``bench-part`` took
797 s.

11. Dry run of commit a4126af
=============================

``.ci/run`` ran from a fresh clone of commit a4126af under /var/cache,
with the default counts and an environment holding only ``PATH``, on
2026-12-25 from 15:19:14 to 15:39:30 UTC, beside the idle-power check of
release run 7 (two threads), and exited 0 with all sixteen stages
passed. The bench holds the passes behind close pauses and the data
behind a pass with an odd rotation in ``pass_after_pass``. ``bench-top``
ended last, after 1,212 s, and ``bench-part`` took 906 s.

12. Three stages of commit 2e960ad
==================================

On a new machine, the three stages that run the bench and the unit
benches (``make -k -j 3 ci-units ci-bench-part ci-bench-top
BENCH_CORES=3``) ran from a fresh clone of commit 2e960ad under
/var/cache, with an environment holding only ``PATH``, on 2026-12-26
from 11:10:16 to 11:24:30 UTC, beside partition whole run 13 of release
run 8. The package step of ``.ci/run`` was not run first, and
``test-python`` in ``units`` failed with "No module named pytest". With
pytest and numpy installed as ``.ci/run`` installs them, ``make
test-python`` in the same clone then passed (137 passed, 1 expected
failure). Every other part of ``units`` passed (unit benches, reset test,
the twelve runs of the four-state bench), and so did ``bench-part`` (770
s) and ``bench-top`` (854 s): the command's design, bench, coverage and
mutant checks pass at both levels, and the top's bench reads
``bench_bist_cycles`` 5,135 and catches 27 of 30 mutants (16 of 20 of
control logic). The layout stages were not run in this dry run; their
inputs have not changed since the dry run of section 11.

13. Dry run of commit 86f08c8
=============================

``.ci/run`` ran from a fresh clone of commit 86f08c8 under /var/cache,
with the default counts and an environment holding only ``PATH``, on
2026-12-26 from 13:57:32 to 14:11:18 UTC, alone on the machine, and
exited 0 with all sixteen stages passed. ``bench-top`` ended last, after
822 s, and ``bench-part`` took 761 s; ``part-early`` took 439 s and
``part-flow`` 279 s.
