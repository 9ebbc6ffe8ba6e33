=================================
Top whole sign-off, run 8
=================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 8`` on top routing run
18 (final DEF d7249183...) and partition routing run 17, as the second
step of release run 2 (``make signoff`` in the clone of commit 1533d58,
runs/release_2.rst), on 2026-12-24 from 07:57 to 09:12 UTC (75 minutes),
after partition whole run 7 (runs/signoff_part_7.rst). The target's
checks that read only the layouts ran beside it and passed.

2. Results
==========

::

   PASS  size, placement, structure, design (14 of 14), equiv (6 of 6)
   PASS  crossings    10 of 10 items passed, 229 s
   PASS  grid, parasitics, electrical
   PASS  slack        63 of 63 items passed, 312 s
   PASS  corners
   OPEN  coverage     1 of 2 items passed, 849 s
   OPEN  bench        15 of 16 items passed, 974 s
   PASS  constrained, exceptions, clocks, sdc, macros, rtl
   OPEN  mutants      0 of 1 items passed, 1064 s
   PASS  power
   OPEN  gatesim      22 of 24 items passed, 1134 s
   PASS  routing, ir, lvs
   PASS  drc          3 of 3 items passed, 4523 s
   OPEN  levels       0 of 1 items passed
         fail alcyone_part: build/signoff/alcyone_part/report.json says OPEN
   OPEN  goals        3 of 4 items passed
         fail bench_channel_pass_cycles: 4235 (at most 4230)
   SIGNOFF OPEN alcyone_top (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, levels, goals

Every open item is the listed miss of the pass behind a pass
(``pass_after_pass``, specification section 6.3) or follows from it:
coverage and mutants stop while that run fails, ``levels`` takes the
partition's OPEN verdict, and the workload's longest pass is that pass.
``levels`` has no row in signoff/pending; the command reports it open on
the partition's verdict.

The table below gives the main figures from the run's report, which the
command also wrote to runs/signoff.csv, against whole run 7 (top routing
run 15, on the RTL before the port repairs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - Setup slack at SS, hold slack at FF
     - +46.3 ps, +8.4 ps
     - +8.4 ps, +11.8 ps
   * - Clock latency at SS, skew, port skew
     - 0.588 ns, 0.039 ns, 0.015 ns
     - 0.583 ns, 0.043 ns, 0.009 ns
   * - Static drop (the worse rail, each partition's power from its run)
     - 0.95%
     - 1.69% (11.8 mV)
   * - Power over the workload, both levels
     - 588.8 mW
     - 647.2 mW
   * - DRC
     - clean in 583 of 2,914 windows
     - clean in 583 of 2,914 windows, 811,707 markers in 19 stock rules
   * - Cells of both levels (synthesized)
     - -
     - 772,104

The drop and the power rise with the workload, which now holds three
passes and two symbols. The drop stays within the top's share of 2%.

The five worst setup paths at SS and hold paths at FF in func, from the
run's reports (``python3 scripts/path_summary.py paths
build/signoff/alcyone_top``)::

   setup SS  8.4  in_kind -> u_in_port.tap_valid[0]
   setup SS  9.0  out_ready -> u_merge.out_data[162]
   setup SS  9.7  in_kind -> u_in_port.hold_state[1]
   setup SS 11.5  out_ready -> u_merge.out_data[174]
   setup SS 12.8  out_ready -> u_merge.out_data[116]
   hold  FF 11.8  u_merge.read_select[0][7][5] -> u_merge.out_data[33]
   hold  FF 12.3  u_station_north_in.out_data[39] -> out_data[4]
   hold  FF 12.5  u_merge.read_select[0][4][2] -> read_select[0][4][5]
   hold  FF 13.0  u_merge.read_select[3][6][5] -> receive_entry[1][3][250]
   hold  FF 13.1  u_merge.read_select[0][4][5] -> read_select[0][4][1]

The worst setup paths now start at the ports: ``in_kind`` reaches the
send decision of the input port through the slot registers' enables,
within the 380 ps input budget, with 8.4 ps to spare. Hold buffers of the
final DEF (1,917, ``path_summary.py holds``): input port 1,372 (71.6%),
merge 424, north input station 109, others the rest.

3. Project checks on the same layouts
=====================================

``make check-flat`` (flat timing across both levels, six sessions) passed
in release run 2: setup +8.50 ps at SS and hold +11.82 ps at FF in func,
754 nets unannotated as in earlier runs. The idle power, summed drop and
hand-off timing checks are recorded in runs/release_2.rst.
