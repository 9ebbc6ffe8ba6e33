=======================================
Top whole sign-off, runs 1 and 2
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml`` on the layout of top routing run
10 (RTL of commit 7023e7e, bench of commit 67a88e4), with the views and
GDS of partition routing run 12. Run 1 was started with ``-j 10`` while
the partition's whole run was in its last checks. The system's memory
limit ended both runs' own processes (14 GB each), the top's after 9
minutes. Run 2 was started alone with ``-j 3`` after the processes that the
two ended runs had left behind were stopped.

2. Results of run 1
===================

The lines printed before the run was ended are listed below. The other
checks had printed nothing.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 337 s
   FAIL  crossings    7 of 9 items passed, 396 s
   PASS  grid         7 of 7 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 532 s
   FAIL  electrical   18 of 19 items passed, 533 s
   PASS  corners      14 of 14 items passed, 539 s
   FAIL  slack        61 of 63 items passed, 540 s

The failures::

   fail unlisted/func: 1 crossings with no [[crossing]] entry:
   u_reset_tree.part_ring_rst[2] (ring_clk) to scan_out[5] (clk).
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   fail setup/func/SS: -0.007544 ns (at least 0), scan_in[30] to
   u_part2/scan_in[0]; 1 of 21632 endpoints miss, by 0.007544 ns in all
   fail setup/bist/SS: -0.007544 ns (at least 0), scan_in[30] to
   u_part2/scan_in[0]

The top is timed by the partition's Liberty views, not flat.

3. Diagnosis
============

- The crossing is the spine's own ring-tail chain: its last flop,
  ``part_ring_rst[2]`` of the reset tree, is a ring-domain flop behind the
  lockup latch, and it drives ``scan_out[5]``. The configuration lists the
  partitions' scan outputs as crossings of scheme other but not the
  spine's. An entry for it was added after the run.
- ``ring_rst_n`` feeds the ring reset synchronizer's asynchronous flops
  directly; the flow buffers inputs, but not this one.
- The setup miss of 7.5 ps is the input path from the north-edge scan
  port to partition 2's first chain, which the flow's own report read at
  +8.2 ps with the partition's view of the same corner.

4. Results of run 2
===================

Run 2 started at 02:05 with ``-j 3`` and was still running when the first
full pass closed, 60 minutes later. The lines it had printed by then are
listed below. It repeated run 1's crossing and port-buffer failures, and
the bench, RTL, power and macro checks passed with the
bench of commit 67a88e4.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  grid         7 of 7 items passed, 1127 s
   PASS  power        4 of 4 items passed, 2920 s
   PASS  macros       7 of 7 items passed, 3010 s
   FAIL  crossings    7 of 9 items passed, 3201 s
   PASS  rtl          6 of 6 items passed, 3230 s
   PASS  bench        15 of 15 items passed, 3269 s
   PASS  coverage     3 of 3 items passed, 3524 s
   PASS  parasitics   3 of 3 items passed, 3553 s
   FAIL  electrical   18 of 19 items passed, 3554 s
   PASS  corners      14 of 14 items passed, 3568 s
   FAIL  slack        61 of 63 items passed, 3569 s

Slack, drop, DRC, LVS, gate-level simulation, mutants, routing, clocks and
the SDC audits had not printed. A mutant run of the top alone (``--only
mutants``, commit 67a88e4) caught 23 of 30 against 26 (control logic
passes), as before the bench change.
