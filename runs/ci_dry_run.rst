==========
CI dry run
==========

1. What was run
===============

``.ci/run`` ran from a fresh clone of the branch at commit 62b4755 in
``/var/cache/alcyone-ci/clone``, with ``build/`` a plain folder inside the
clone and an empty home under ``build/home``. It started at 08:16:12 on
2026-12-23 and ended at 09:21:22 with exit 0, after 3,910 s. Every stage
passed.

The run was held to eight cores, not the fifteen that ``.ci/run`` pins by
default, because other jobs shared the machine: a whole sign-off run of the
partition with ``--record`` on six cores, DRC probes of the top's GDS in
KLayout, a mutant run of the partition and a timing run of the
hand-off views. The load average stood between 12 and 20. The counts below
were set from outside, as ``.ci/run`` allows.

.. list-table::
   :header-rows: 1

   * - Setting
     - Default (15 cores)
     - This run (8 cores)
   * - ``CI_JOBS``
     - 6
     - 3
   * - ``FLOW_CORES``
     - 5
     - 4
   * - ``BENCH_CORES``
     - 3
     - 2
   * - ``REPORT_CORES``
     - 2
     - 2
   * - ``EQUIV_ROUTED_THREADS``
     - 2
     - 2
   * - ``VIEW_CORES``
     - 2
     - 1
   * - ``EARLY_CORES``
     - 2
     - 2

The defaults are those of ``.ci/run`` and the Makefile since this run. At
commit 62b4755 ``FLOW_CORES`` defaulted to 6. With three stages at a time
the two bench checks left one stage for the rest until the partition's
bench check ended, so units and synthesis ran one after the other.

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
   * - units
     - 08:16:19
     - 08:28:07
     - 708
     - pass
   * - synth-part
     - 08:28:07
     - 08:28:43
     - 36
     - pass
   * - synth-top
     - 08:28:43
     - 08:28:49
     - 6
     - pass
   * - bench-part
     - 08:16:19
     - 08:40:49
     - 1,470
     - pass
   * - part-flow
     - 08:28:49
     - 08:44:35
     - 946
     - pass
   * - part-equiv
     - 08:44:35
     - 08:47:00
     - 145
     - pass
   * - bench-top
     - 08:16:19
     - 08:47:55
     - 1,896
     - pass
   * - top-flow
     - 08:44:35
     - 08:49:50
     - 315
     - pass
   * - top-route
     - 08:49:50
     - 08:50:57
     - 67
     - pass
   * - top-equiv
     - 08:51:31
     - 08:51:45
     - 14
     - pass
   * - part-route
     - 08:49:50
     - 08:53:01
     - 191
     - pass
   * - targets
     - 08:53:01
     - 08:53:34
     - 33
     - pass
   * - scan
     - 08:53:34
     - 08:54:26
     - 52
     - pass
   * - top-early
     - 08:51:47
     - 09:00:26
     - 519
     - pass
   * - part-early
     - 08:49:50
     - 09:21:22
     - 1,892
     - pass

The partition's early check was the last stage to end. The others had all
ended by 09:00:26. On two cores it ran its nine timing runs two at a
time and its three audit runs one after another, 1,892 s in all for
208,816 placed cells. From 09:15 it was the only stage left, on one core
and about 3 GB. Since this run the partition's early check starts right
after its placement (stage part-place), beside its routing. That order
has not had a dry run yet.

3. Results
==========

Both levels routed with an empty router DRC report, no unrouted net and no
open supply pin, and every worst slack of the final report was positive.
The slack figures below are the flow's final report (``make part-report``
and ``make top-report``), not the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func SS
     - Hold, func FF
     - Setup, shift SS
     - Route check
   * - ``alcyone_part``
     - +60.87 ps
     - +11.98 ps
     - +4630.07 ps
     - pass
   * - ``alcyone_top``
     - +22.45 ps
     - +11.36 ps
     - +780.06 ps
     - pass

The bist mode gave the func figures at both levels. The equivalence checker
found the routed netlist of each level equivalent to its RTL (exit 0), the
partition in 145 s and the top in 14 s. The scan shift test passed through
all 54 top chains, and the floorplan and scan target check passed.

The bench checks passed at both levels with the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all and control
     - Coverage, lines and branches
   * - ``alcyone_part``
     - 90.0%, 95.0%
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

The run on fifteen cores with the default counts was not made, so whether
``.ci/run`` meets the aim of 30 minutes is not known. The route check reads
the flow's own timing report. Its partition setup slack (+60.87 ps) lies
far above the sign-off command's figure for partition routing run 14
(+20.7 ps), an earlier layout, and the cause was not looked into. The
early check ran on the placed DEFs only, and the scan shift test on the
placed, not the routed, DEFs.
