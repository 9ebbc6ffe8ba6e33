==========
CI dry run
==========

1. What was run
===============

``.ci/run`` ran from a fresh clone of the branch at commit 1c8be34 in
``/var/cache/alcyone-cidry/clone``, with ``build/`` a plain folder inside
the clone and an empty home. It started at 18:17:53 on 2026-12-23 and
ended at 19:09:23 with exit 0, after 3,090 s. Every stage passed.

The run used the default counts of ``.ci/run`` for the machine's 15
cores (``CI_JOBS`` 6, ``FLOW_CORES`` 5, ``BENCH_CORES`` 3,
``REPORT_CORES`` 2, ``EQUIV_ROUTED_THREADS`` 2, ``EARLY_CORES`` 2). It
was not alone: from 18:24 to 18:58 the project's checks of the routed
layouts in the main build ran beside it on up to four cores (hand-off
views, flat timing, idle power, the scan and gate-level reset tests), so
the times below are upper bounds for the machine alone. The disk had
82 GB free at the start, and the build folder held 14 GB at the end.

The CI run of the previous stop, on an earlier commit, failed on two
stages. The top's flow could not write its tree-stage database (``No
space left on device``): the machine's disk was then nearly full of
other build folders, which have since been removed. The partition's
routed proof ended undecided at its time limit (2,692 s) while the disk
was full; in this run the same stage passed in 197 s, and on the
partition of routing run 16 the same proof took 2 minutes (exit 0).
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
     - 18:18:06
     - 18:19:17
     - 71
     - pass
   * - synth-top
     - 18:19:17
     - 18:19:28
     - 11
     - pass
   * - part-place
     - 18:19:28
     - 18:25:18
     - 350
     - pass
   * - units
     - 18:18:06
     - 18:30:05
     - 719
     - pass
   * - bench-part
     - 18:18:06
     - 18:41:40
     - 1,414
     - pass
   * - part-flow
     - 18:25:18
     - 18:42:39
     - 1,041
     - pass
   * - part-equiv
     - 18:42:39
     - 18:45:56
     - 197
     - pass
   * - bench-top
     - 18:18:06
     - 18:46:20
     - 1,694
     - pass
   * - top-flow
     - 18:42:39
     - 18:49:32
     - 413
     - pass
   * - top-equiv
     - 18:49:32
     - 18:49:54
     - 22
     - pass
   * - targets
     - 18:49:32
     - 18:50:27
     - 55
     - pass
   * - top-route
     - 18:49:32
     - 18:50:43
     - 71
     - pass
   * - scan
     - 18:50:04
     - 18:51:36
     - 92
     - pass
   * - part-route
     - 18:49:32
     - 18:52:13
     - 161
     - pass
   * - top-early
     - 18:49:32
     - 18:59:26
     - 594
     - pass
   * - part-early
     - 18:30:05
     - 19:09:23
     - 2,358
     - pass

The partition's early check was the last stage to end (2,358 s from
18:30, after the unit stage); every other stage had ended by 18:59:26.
The unit stage now also runs the twelve bench runs in the four-state
simulator (``make test-bench4``).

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
partition in 197 s and the top in 22 s. The scan shift test passed through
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

The run was not alone on the machine (section 1), so its time is an upper
bound; it stands at 3,090 s against the aim of 30 minutes, and the
partition's early check alone took 2,358 s. The route check reads the
flow's own timing report, whose partition setup slack here (+1.98 ps)
is that of the five-core layout, not of the sign-off command. The early
check ran on the placed DEFs only, and the scan shift test on the placed,
not the routed, DEFs.
