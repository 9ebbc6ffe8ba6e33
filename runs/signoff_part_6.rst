=======================================
Partition whole sign-off, run 6
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` on partition
routing run 16 (the SR-3 access hold, the SLVT put-back after the tree,
runs/part_route_16.rst), on 2026-12-23 from 08:43 to 11:23 UTC (160
minutes). Other jobs shared the machine (a CI dry run, mutant, DRC and
gate-level runs of their own); the machine's used memory peaked at 47.5 GB
at 09:06, and the memory limit ended some of those jobs, none of this
run's. The bench files in the working tree changed while the run went on:
the interface runs and the new reset checks were merged at about 09:16,
after the command's bench and coverage checks and before its gate-level
check, and that merge left the bench unable to build in Verilator until
it was mended later. The gate-level result below therefore rests on a
bench that no commit holds.

2. Results
==========

::

   PASS  lock, design, size, placement, structure, grid
   PASS  bench        16 of 16 items passed, 565 s
   PASS  coverage     3 of 3 items passed, 860 s
   PASS  equiv        6 of 6 items passed, 1015 s
   PASS  macros       7 of 7 items passed, 1660 s
   PASS  crossings    7 of 7 items passed, 2125 s
   PASS  rtl, lvs, electrical, parasitics
   PASS  slack        54 of 54 items passed, 4562 s
   PASS  corners, power
   FAIL  gatesim      20 of 24 items passed, 5940 s
   PASS  ir, drc, mutants, routing, exceptions, clocks, constrained, sdc, goals
   SIGNOFF FAIL alcyone_part (not signed off): 27 passed; failed: gatesim

The four gate-level items that failed::

   fail synth/test=reset_data: fails from seed2, seed3, ones: BENCH FAIL reset_data:
        input stalled at beat 8702 of 8830
   fail final/test=reset_channel: fails from seed1, seed2, seed3, ones: BENCH FAIL
        reset_channel: input stalled at beat 5376 of 5504
   fail final/test=reset_data: fails from seed1, seed2, seed3, ones: input stalled
        at beat 8702 of 8830
   fail final/test=value_ranges: fails from seed1, seed2, seed3, ones:
        Assertion failed in alcyone_tb.dut.u_merge.merge_pair_mismatch

Figures from the run's report, written to runs/signoff.csv by the
command, against whole run 5 (partition routing run 14):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6
   * - Setup slack at SS, hold slack at FF
     - +20.7 ps, +11.8 ps
     - +5.9 ps, +11.9 ps
   * - Clock latency at SS, skew, port skew
     - 0.336 ns, 0.030 ns, 0.014 ns
     - 0.315 ns, 0.036 ns, 0.011 ns
   * - Static drop
     - VDD 0.17%, VSS 0.23%
     - 0.30% (2.09 mV), the worse rail
   * - Mutants, all modules and control logic
     - 27 of 30, 19 of 20
     - 30 of 30, 20 of 20 (a new draw on the new RTL and bench)
   * - DRC
     - clean in 131 of 651 windows
     - clean in 131 of 651 windows, 155,456 markers in 13 stock rules
   * - Synthesized cells, power over the workload
     - 185,019, 144.8 mW
     - 183,450, 140.0 mW

The five worst setup paths at SS and hold paths at FF in func, from the
run's reports (``python3 scripts/path_summary.py paths
build/signoff/alcyone_part``)::

   setup SS  5.9  u_lanes.g_lane[3].u_coef.kappa_mant[2] -> u_coef.product_im[22]
   setup SS  7.7  u_lanes.g_lane[3].u_coef.kappa_mant[2] -> u_coef.product_im[23]
   setup SS  9.2  u_lanes.g_lane[3].u_coef.kappa_mant[2] -> u_coef.product_im[24]
   setup SS 11.3  u_lanes.g_lane[3].u_coef.kappa_mant[2] -> u_coef.product_im[21]
   setup SS 14.1  g_scale[0].u_scale_out.g_im[1] -> u_scale_out.high_ii[21]
   hold  FF 11.9  g_scale[1].u_scale_out.amount_2[1] -> amount_2[4]
   hold  FF 11.9  ring_in[0] -> u_ring.ring_out[0]
   hold  FF 11.9  u_lanes.g_lane[2].u_coef.out_coef1_im[16] -> out_coef1_im[7]
   hold  FF 12.0  u_lanes.g_lane[2].u_coef.out_coef1_im[15] -> out_coef1_re[17]
   hold  FF 12.3  u_channel.g_boundary[0].u_boundary.g_full.top_im_n[8] -> top_im_n[11]

Hold buffers of the final DEF (6,203 named ``hold*``), by the unit of the
registers that each chain of them feeds (``path_summary.py holds``):
boundary units 1,096 (17.7%), the partition's own port registers 892
(14.4%), output queue 538, lanes 426, rotation delay lines 247,
coefficient units 244, output scaling 232, others the rest.

3. Next steps
=============

- Gate level: rerun ``--only gatesim`` on the mended twelve-run bench of
  the committed tree before any other change; the failures may come from
  the bench that the run read mid-merge and not from the netlists.
- Setup: the worst paths all run from ``kappa_mant`` into the imaginary
  product of lane 3's coefficient unit. The tree stage's SLVT put-back at
  150 ps took the margin from +61 ps to +6 ps (runs/part_route_16.rst);
  a put-back threshold of 200 ps alone, or SLVT kept on that cone, would
  trade a few points of SLVT share for margin.
- Hold: the port registers' hold buffers follow from the zero minimum
  input delay at the ports; the boundary units' from short register-to-
  register paths that the tree's skew exposes. Neither fails; useful skew
  on the boundary units' leaf nets would cut buffers.

4. Gate-level check again
=========================

The command's gate-level check alone (``signoff run
signoff/alcyone_part.toml --only gatesim -j 6``) ran twice on the same
netlists of partition routing run 16.

- On the committed bench of commit c374f64, from 15:11 to 15:47 UTC on
  2026-12-23, beside the top's whole run 7: the twelve runs on the
  synthesized netlist passed, and the build of the final netlist's model
  was ended by the machine's memory limit (Verilator, signal 9), so the
  check ended as an error with 12 of 13 items passed. No final-netlist
  run was made.
- On the bench with the assertion hold of the scan hold (commit 5f85c97,
  doc/verification.rst, section 8), from 16:49 to 17:48 UTC, beside the
  top's whole run 7: ``PASS gatesim 24 of 24 items passed, 3528 s``. The
  four items that failed in section 2 all pass, ``reset_channel`` and
  ``reset_data`` on both netlists included, so those failures came from
  the bench that the run had read mid-merge.

Neither is a whole run: the partition's whole sign-off on the current
bench is still to be made, and until then the partition is not signed
off on it.
