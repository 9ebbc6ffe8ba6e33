=======================================
Partition whole sign-off, run 7
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` on partition
routing run 17 (final DEF 35a2e198...), as the first step of release run
2 (``make signoff`` in the clone of commit 1533d58, runs/release_1.rst),
on 2026-12-24 from 06:15 to 07:56 UTC (101 minutes). No other job of
weight ran beside it. The bench is the twelve-run bench of that commit,
with the spine's RTL of the port repairs (interface specification,
sections 2.3, 5.2 and 7.1) and the partition's ``lanes_due`` change
(datapath, section 7.6).

2. Results
==========

::

   PASS  size, placement, structure, design (14 of 14), grid
   OPEN  bench        15 of 16 items passed, 329 s
   OPEN  mutants      0 of 1 items passed, 334 s
   PASS  equiv        6 of 6 items passed, 796 s
   OPEN  coverage     1 of 2 items passed, 953 s
   PASS  macros, crossings, lvs, rtl, electrical, parasitics
   PASS  slack        54 of 54 items passed, 2764 s
   PASS  corners, power
   OPEN  gatesim      22 of 24 items passed, 3839 s
   PASS  ir, drc, routing, exceptions, clocks, constrained, sdc, goals
   SIGNOFF OPEN alcyone_part (not signed off): 23 passed; open: bench, coverage, mutants, gatesim

Every open item is the one listed miss, ``pass_after_pass`` (a channel
pass behind a pass takes 4,235 cycles against 4,230, specification
section 6.3): it fails in the bench and on both netlists in the
gate-level check, and the coverage and mutant checks stop because a run
fails with no mutant on. Every other run passes on both netlists. The
coverage and mutant figures therefore come from no whole run; the probe
of runs/mutants.rst, section 17, covers the top only.

The table below gives the main figures from the run's report, which the
command also wrote to runs/signoff.csv, against whole run 6 (partition
routing run 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack at SS, hold slack at FF
     - +5.9 ps, +11.9 ps
     - +23.1 ps, +12.0 ps
   * - Clock latency at SS, skew, port skew
     - 0.315 ns, 0.036 ns, 0.011 ns
     - 0.333 ns, 0.031 ns, 0.015 ns
   * - Static drop
     - 0.30% (2.09 mV)
     - 0.18% (1.25 mV)
   * - DRC
     - clean in 131 of 651 windows
     - clean in 131 of 651 windows, 156,163 markers in 13 stock rules
   * - Synthesized cells, power over the workload
     - 183,450, 140.0 mW
     - 184,913, 154.4 mW

The power rises with the workload, which now holds three passes and two
symbols.

The five worst setup paths at SS and hold paths at FF in func, from the
run's reports (``python3 scripts/path_summary.py paths
build/signoff/alcyone_part``)::

   setup SS 23.1  u_boundary.g_full.power_mant_e[1][9] -> u_recip.check_low_2[18]
   setup SS 23.6  u_lanes.g_lane[0].u_coef.kappa_mant[2] -> product_re[23]
   setup SS 23.7  u_lanes.g_lane[0].u_coef.kappa_mant[2] -> product_re[24]
   setup SS 23.8  u_lanes.g_lane[0].u_coef.kappa_mant[2] -> product_re[22]
   setup SS 24.6  g_mu_parallel.mu_b1[10] -> u_mu_im.high1[24]
   hold  FF 12.0  g_boundary[1].g_full.square_sum[29] -> square_sum[30]
   hold  FF 12.0  g_boundary[2].g_mu_serial.mu_b0[10] -> mu_b0[9]
   hold  FF 12.1  g_boundary[1].g_kappa_shared.kappa_b[4] -> kappa_b[3]
   hold  FF 12.1  g_boundary[1].g_full.square_sum[25] -> square_sum[26]

Hold buffers of the final DEF (6,931), by the unit of the registers that
each chain of them feeds (``path_summary.py holds``): boundary units 996
(14.4%), output queue 874 (12.6%), the partition's own port registers 749
(10.8%), lanes 435, coefficient units 393, output scaling 248, others the
rest.

3. Not checked here
===================

The partition's ``levels`` and ``record`` checks have nothing to judge at
this level (N/A). The top's whole run on this partition report is the
second step of release run 2 and is recorded in runs/signoff_top_8.rst
when it has ended.
