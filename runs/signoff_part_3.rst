=======================================
Partition whole sign-off, run 3
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml -j 6`` on partition routing run 13
as rebuilt from a clean build folder on 2026-12-22 (same ECO figures and
final DEF as the first build of run 13), with the bench of commit ad49489
(assertion hold from power-up, fault matched by the partition instance's
name) and no row in signoff/pending. It started at 12:02. From 12:02 to
12:14 a top LVS check on another GDS ran beside it and was ended by the
memory limit; this run was not touched.

2. Results
==========

The lines printed by the command are listed below.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 116 s
   PASS  placement    4 of 4 items passed, 150 s
   PASS  design       14 of 14 items passed, 179 s
   PASS  structure    7 of 7 items passed, 210 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  bench        15 of 15 items passed, 439 s
   PASS  equiv        6 of 6 items passed, 1001 s
   PASS  coverage     3 of 3 items passed, 1064 s
   PASS  macros       7 of 7 items passed, 2459 s
   PASS  rtl          7 of 7 items passed, 3330 s
   PASS  gatesim      22 of 22 items passed, 3869 s
   PASS  electrical   19 of 19 items passed, 4128 s
   PASS  parasitics   3 of 3 items passed, 4132 s
   PASS  slack        54 of 54 items passed, 4156 s
   PASS  corners      14 of 14 items passed, 4161 s
   PASS  crossings    7 of 7 items passed, 4301 s
   PASS  lvs          7 of 7 items passed, 4348 s
   PASS  power        4 of 4 items passed, 4528 s
   PASS  drc          3 of 3 items passed, 5580 s
   PASS  ir           2 of 2 items passed, 5679 s
   PASS  mutants      2 of 2 items passed, 5709 s
   PASS  routing      6 of 6 items passed, 9372 s
   PASS  exceptions   3 of 3 items passed, 9645 s
   PASS  constrained  26 of 26 items passed, 9648 s
   PASS  clocks       24 of 24 items passed, 9648 s
   PASS  sdc          33 of 33 items passed, 9649 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL alcyone_part (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run took 161 minutes. Every check that judges the design passed: the
gate-level runs of both netlists from all start states (22 of 22, which
failed in runs 1 and 2), slack in every mode at both corners (54 of 54),
DRC, LVS, drop, routing, crossings, clocks, the SDC audits and the
mutants. Figures read from the run's reports: static drop 0.17% on VDD and
VSS; mutants 27 caught of the whole draw and 19 of 20 in the control logic
(``mutants/mutants.csv``).

3. Failure
==========

**record** failed because runs/signoff.csv holds no row for the partition::

   error run: runs/signoff.csv has no row for alcyone_part: run once with
   --record, and commit it

The file is written by a run with ``--record``; no whole run had completed
before this one, and none was made with that option. The next whole run of
the partition is to be made with ``--record`` and the file committed. The
row alcyone_part:record stands in signoff/pending until then.

4. Project checks on this run
=============================

``make check-ir`` with the top's drop from whole top run 3 (its ``ir``
folder, since that run wrote no report) passed: VDD 0.174% in the partition
and 0.398% at the top, 0.572% over both levels; VSS 0.170%, 0.600% and
0.770% (limits 1%, 2% and 3%).
