==================
Release run 6
==================

1. What was run
===============

A fresh clone of commit 23c7ac6 under /var/cache, with an empty build
folder and an empty home folder, on 2026-12-25. Against release run 5 the
partitions start a matrix in the first cycle that the matrices in flight
leave free and the input port copies that state (commit 8febd4d), and
``signoff/pending`` is empty.

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_JOBS_TOP=8`` started at
04:54:30. Synthesis, both layouts and the hand-off files were rebuilt from
the RTL in 9 minutes; the final DEFs are those of partition routing run
18 (58eb68da...) and top routing run 21 (75cc222f...), byte for byte. The
partition's sign-off at ``-j 10`` was killed by the kernel for want of
memory at 05:14, eleven minutes in, while timing sessions of another
build ran on the machine; the top's sign-off that the target then
started was stopped by hand. ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=6
SIGNOFF_JOBS_TOP=8`` was run again in the same clone from 05:28, which
found the layouts up to date. Its partition sign-off passed; its top
sign-off at ``-j 8`` was killed for want of memory at 07:04, four minutes
in, and the target ended with status 2. A 24 GB swap file was added, and
the remaining steps of the target were run by hand in the same clone: the
top's sign-off (``signoff run signoff/alcyone_top.toml --record -j 5``)
and ``make check-flat``, ``check-power``, ``check-ir`` and
``check-handoff-timing`` (the last with
``HANDOFF_REFERENCE=build/signoff/alcyone_top/report.json``), as the
target runs them. Flat timing and idle power ran beside the top's
sign-off once its netlist and parasitics were written.

2. Steps
========

The steps below are from ``build/signoff.times`` and the logs.

.. list-table::
   :header-rows: 1

   * - Step
     - Start, end (UTC)
     - Result
   * - Partition whole run 11
     - 05:31, 06:59
     - SIGNOFF PASS, 27 checks pass (runs/signoff_part_11.rst)
   * - make check-targets-final
     - 06:59, 07:00
     - pass (partition placed utilization 0.666, 12 and 6 chains traced,
       48 of 48 chain ports joined, partition 208,492 cells with SLVT
       2.4%, spine 47,407 cells with SLVT 2.1%, chains of 3,366 to 3,367
       and 1,763 to 1,764 flops)
   * - make test-reset, test-scan, test-reset-gate
     - 06:59, 07:00
     - pass (test-scan up to date from the first attempt at 05:15, where
       the shift test passed through 12 and 54 chains and the capture
       test through the bank select passed and failed on both fault
       copies)
   * - Top whole run 12
     - 07:15, 09:10
     - SIGNOFF PASS, 28 checks pass (runs/signoff_top_12.rst)
   * - make check-flat
     - 07:24, 07:27
     - pass, setup +15.37 ps at SS and hold +10.10 ps at FF in func and
       bist, 628 nets unannotated
   * - make check-power
     - 07:31, 07:55
     - pass, 22.410 mW idle against 595.400 mW data, 3.8% (at most 15%)
   * - make check-ir
     - 07:55, 07:55; 09:10, 09:10
     - first run failed, since the top's report.json was not yet written;
       run again after the top's sign-off: pass, summed over the levels VDD 1.051%, VSS 1.671% (at most 3%);
       top VDD 0.894%, VSS 1.494%; partition VDD 0.157%, VSS 0.177%
   * - make check-handoff-timing
     - 09:10, 09:11
     - pass: setup at SS in func and bist +31.83 ps from the hand-off files
       against +24.25 ps in the top's run (+7.58 ps, tolerance 17.02 ps);
       hold 10.26 against 10.10 ps; shift setup 766.94 against 762.49 ps

Both levels are signed off: partition whole run 11 and top whole run 12
end SIGNOFF PASS, and the project's flat timing, idle power, summed drop
and hand-off timing checks pass. The sign-off command rewrote
runs/signoff.csv (``--record``); the changed figures are listed in the
records of the two whole runs. doc/handoff_manifest.rst was regenerated
by this build.

The hand-off check passes here because the top's register paths read
+24.25 ps in sign-off, near the +31.83 ps of the hand-off files' worst
path. That worst path is again an output path, from
``u_part2/scan_out[10]`` to ``scan_out[40]``, whose budget counts from an
earlier reference in the hand-off files than in sign-off (hand-off timing
record, run 4); the check compares it with a register-path figure, so its
pass does not show that the two readings of the output paths agree.

3. Not checked here
===================

The command's ``lock`` check read no lock folder in the clone and is N/A
there. DRC ran on the command's sample of windows at each level. The
target ``make signoff`` did not run from start to end in one piece; its
steps ran as listed above, on one build of one commit.
