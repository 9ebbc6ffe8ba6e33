=======================================
Top whole sign-off, run 3
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml -j 6`` on top routing run 11 as
rebuilt from a clean build folder on 2026-12-22 (the partition of routing
run 13 and the top rebuilt from their netlists in 14 minutes on 8 threads;
the ECO figures of both, setup +17.37 / hold +12.01 ps for the partition
and +30.56 / +10.90 ps for the top, and the top's final DEF equal those of
the earlier runs). signoff/pending held no row. The run started at 09:36.

At 11:57 the system's memory limit ended the run's own process (12.6 GB)
while DRC had checked 360 of its 583 windows. Two side runs had been
started beside it (the command's partition checks that whole run 2 had not
printed, with three simulator builds of 6 to 8 GB, and a top LVS check on a
new GDS), and together they took the last of the memory. The checks drc,
faults, goals and levels had not printed a line and are taken as not run;
no report.json was written.

2. Results
==========

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  crossings    10 of 10 items passed, 549 s
   PASS  grid         7 of 7 items passed, 902 s
   PASS  bench        15 of 15 items passed, 1814 s
   PASS  parasitics   3 of 3 items passed, 2187 s
   PASS  electrical   19 of 19 items passed, 2190 s
   PASS  slack        63 of 63 items passed, 2199 s
   PASS  corners      14 of 14 items passed, 2200 s
   PASS  macros       7 of 7 items passed, 2230 s
   PASS  power        4 of 4 items passed, 2400 s
   PASS  rtl          6 of 6 items passed, 2459 s
   FAIL  gatesim      20 of 22 items passed, 2583 s
   PASS  routing      6 of 6 items passed, 2650 s
   PASS  coverage     3 of 3 items passed, 2880 s
   PASS  ir           2 of 2 items passed, 3154 s
   PASS  exceptions   3 of 3 items passed, 3308 s
   PASS  constrained  26 of 26 items passed, 3308 s
   PASS  clocks       24 of 24 items passed, 3308 s
   PASS  sdc          33 of 33 items passed, 3310 s
   FAIL  lvs          6 of 7 items passed, 3509 s
   PASS  mutants      2 of 2 items passed, 3757 s

Every check of the top that earlier runs failed or did not reach passes
here but gatesim and LVS: the port buffer of ``ring_rst_n``, the ring-tail
crossing and the 7.5 ps setup miss of run 1 are gone, and the top's
mutants, drop, routing, clocks and the SDC audits pass for the first time.
Figures read from the run's files (the report was not written):

- Slack: the run's own figures are in the report that was not written.
  The first paths of its reports ``setup.rpt`` and ``hold.rpt`` read, in
  ns, func and bist setup +0.0599 at SS and +0.2358 at FF, hold +0.0287 at
  SS and +0.0105 at FF, shift setup +0.7669 at SS; these reports do not
  hold every path of the check (on the partition the same report reads
  +0.2420 where the check's figure is +0.0244). The command's slack check
  alone on the same layout (runs/top_route_11.rst) gave setup +18.2 ps and
  hold +10.5 ps.
- Static drop 0.40% on VDD and 0.60% on VSS (``ir/*.log``), with the
  partitions' power from their Liberty views only (the command's note).
- Mutants (``mutants/mutants.csv``): 26 of 30 caught in the whole draw and
  15 of 20 in the control logic.

3. Failures
===========

**gatesim**: ``bist_fault`` failed on both netlists from every start
state::

   BENCH FAIL bist_fault: FAIL of partition 0 (node 1 register 0) reads
   00000000, want 00000010 at 8443.370 ns, cycle 9921

The command flattens the top's netlist, and the flattened netlist names the
partition instance ``u_u_part0`` (``alcyone_part \u_u_part0`` in
``gatesim/final/flat.sv``). The bench's fault was matched by the prefix
``alcyone_tb.dut.u_part0.``, so it was never injected and the self-test
rightly found no fault. Fix (commit ad49489): the bench matches the
partition instance by its whole name or by its end after an underscore.
The simulator model that the command built, rebuilt with the mended bench
and run as the command runs it (``+test=bist_fault``, seed 1), prints
``BENCH PASS``; the same run with the old bench is the failure above.

**lvs**: one short::

   fail shorts: 1 shorts: VDD to VSS to _0009_ to _0017_ (the database has
   no metal on M4 at 3.240 309.930 um)

At that point the GDS holds two M4 shapes in the via cell
``VIA_VIA45_1_2_58_58``: the top's own pad (104 x 24 nm) and a 148 x 96 nm
pad. Both levels' DEFs define a via of that name, with the 104 x 24 nm M4
pad at the top and the 148 x 96 nm one in the partition. The GDS merge reads
the partition's GDS into the top's layout, where cells of one name are
merged, so every top via of that name took the partition's pad as well.
Those pads reach the M4 signal wires that the router ran beside the top's
own vias (``_0009_`` runs on M4 at y = 9.66 um, touching a VSS pad at
9.72 um), and the power stripes join VDD and VSS through them. Fix (commit
1685277): the top merges a copy of the partition's GDS whose via cells are
prefixed with the partition's name (flow/gds_rename_vias.py). The rebuilt
top GDS holds only the top's pad at that point; its DEF is unchanged.
Neither fix has had a sign-off run of the top yet.

4. Not run
==========

drc (360 of 583 windows checked when the process was ended; the markers of
the windows run so far were not judged by the command), faults, goals and
levels. The levels check needs a passing whole run of the partition on the
same GDS, which did not exist at the time.
