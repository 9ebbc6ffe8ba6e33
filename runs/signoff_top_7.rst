=======================================
Top whole sign-off, run 7
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 8`` on top routing run
15 (runs/top_route_15.rst), built on partition routing run 16, the RTL
with SR-3's access hold and the twelve-run bench of commit c374f64, with
no row in signoff/pending. It ran from 15:25 to 18:01 UTC on 2026-12-23
(156 minutes). The partition's report in build/signoff/alcyone_part was
that of its whole run 6 (SIGNOFF FAIL on gatesim). Beside it ran the
partition's gate-level check alone (twice), a CI-stage test of the routed
partition's equivalence, the four-state bench runs and the mutant runner;
the machine's used memory peaked at 29.6 GB (17:04, all jobs together).

2. Results
==========

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 319 s
   PASS  crossings    10 of 10 items passed, 557 s
   PASS  parasitics   3 of 3 items passed, 688 s
   PASS  electrical   19 of 19 items passed, 689 s
   PASS  corners      14 of 14 items passed, 695 s
   PASS  slack        63 of 63 items passed, 696 s
   PASS  grid         7 of 7 items passed, 1466 s
   PASS  bench        16 of 16 items passed, 2033 s
   PASS  macros       7 of 7 items passed, 2262 s
   PASS  rtl          6 of 6 items passed, 2396 s
   PASS  exceptions   3 of 3 items passed, 2503 s
   PASS  constrained  26 of 26 items passed, 2505 s
   PASS  clocks       24 of 24 items passed, 2505 s
   PASS  sdc          33 of 33 items passed, 2514 s
   PASS  power        4 of 4 items passed, 2556 s
   FAIL  gatesim      23 of 24 items passed, 2612 s
   PASS  coverage     3 of 3 items passed, 2649 s
   PASS  routing      6 of 6 items passed, 2750 s
   PASS  mutants      2 of 2 items passed, 2902 s
   PASS  lvs          7 of 7 items passed, 3344 s
   PASS  ir           2 of 2 items passed, 3349 s
   PASS  drc          3 of 3 items passed, 9360 s
   FAIL  levels       0 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL alcyone_top (not signed off): 27 passed; failed: gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

Two checks fail:

- ``gatesim``: 23 of 24 items. ``extremes`` on the final netlist fails
  from every start state on the partition's RTL assertion
  ``vector_interval`` (``qrd_data_ctrl.sv``, line 431), in the scan hold
  that the run folds in. On the routed top the spine's chains shift while
  ``scan_en`` is high, and the partitions, which this check simulates as
  RTL, see shifted values on their ports. This is a fault of the bench:
  the bench now turns the RTL's concurrent assertions off for the hold
  until both resets have been held (commit 5f85c97; doc/verification.rst,
  section 8). The simulator model of this run, rebuilt with the mended
  bench, passes ``extremes`` from seeds 1 and 2.
- ``levels``: the partition's report says FAIL (its whole run 6). It
  passes only after a whole partition run that passes.

Every other check passes. DRC finds no marker beyond the 19 rules that
stock blocks break (809,703 markers, not judged) on 583 of the die's
2,914 windows; the drc check was the long pole, 9,360 s of the run's
9,384 on eight cores.

Figures from the run's report.json, against whole run 6 (top routing run
13, partition routing run 14, the RTL before SR-3's access hold):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack at SS, hold slack at FF (func; the partition by its
       views)
     - +25.2 ps, +11.5 ps
     - +46.3 ps, +8.4 ps
   * - Clock latency of ``clk`` at SS, skew, port skew
     - 0.596 ns, 0.045 ns, 0.012 ns
     - 0.588 ns, 0.039 ns, 0.015 ns
   * - Static drop, each partition's power from its own run
     - VDD 0.805%, VSS 0.956%
     - VDD 0.78% (5.45 mV), VSS 0.95% (6.65 mV)
   * - Power over the workload
     - 607.8 mW
     - 588.8 mW (macros 560.2 mW)
   * - Mutants, all modules and control logic
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20 (86.7%, 75%)
   * - Coverage, lines and branches
     - 98.67%, 97.81%
     - 98.67%, 97.81%
   * - Cells of all levels, as the command counts them
     - 772,225
     - 766,049

The five worst setup paths at SS and hold paths at FF in func, from the
run's reports (``python3 scripts/path_summary.py paths
build/signoff/alcyone_top``)::

   setup SS 46.3  in_first -> u_in_port.hold_state[0]
   setup SS 46.3  in_first -> u_in_port.hold_state[1]
   setup SS 49.1  scan_in[39] -> u_part2
   setup SS 50.4  scan_in[42] -> u_part3
   setup SS 50.6  u_part1 -> scan_out[29]
   hold  FF  8.4  u_merge.read_select[1][3][0] -> u_merge.receive_entry[1][1][103]
   hold  FF  9.8  u_merge.read_select[0][2][5] -> u_merge.receive_entry[0][2][222]
   hold  FF 10.2  u_merge.skid_held[8] -> u_merge.receive_entry[0][4][51]
   hold  FF 10.3  u_merge.read_select[1][3][3] -> u_merge.receive_entry[1][5][103]
   hold  FF 10.5  u_merge.read_select[1][3][1] -> u_merge.receive_entry[1][2][103]

Hold buffers of the final DEF (1,493), by the unit of the registers that
each chain of them feeds (``python3 scripts/path_summary.py holds
build/flowb/alcyone_top/alcyone_top.final.def``): the input port 1,086
(72.7%), the merge 390 (26.1%), the north station 17.

The command's gate-level check alone (``signoff run
signoff/alcyone_top.toml --only gatesim -j 6``) then ran on the same
netlists with the mended bench of commit 5f85c97, from 17:58 to 18:09 UTC:
``PASS gatesim 24 of 24 items passed``. It is not a whole run.

3. Next steps
=============

- A whole partition run on the mended bench, then a whole top run, so
  that ``levels`` and ``gatesim`` can pass; the release run of
  ``make signoff`` does both in order.
- Run time: DRC set the run's length. Its windows take about 0.5 GB each
  in KLayout, so the top's run can take more cores than the partition's
  (whose peak memory is higher) without running out of memory.
- Setup: the worst paths run from the ``in_first`` port into the input
  port's hold state and through the scan ports into the partitions,
  all with over 46 ps to spare; no change is needed.
- Hold: the worst hold paths are inside the merge, between its read
  select and receive entries (+8.4 ps). The input port's 1,086 buffers
  come from the zero minimum input delay at the ports; a small minimum
  input delay that the SoC budget allows would remove most of them.
