=======================================
Top whole sign-off, run 4
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 6`` on top routing run
11, rebuilt from a clean build folder on 2026-12-22 with ``make handoff``
(the top's final DEF has the same sha256, b4bacc67..., as the earlier
builds of run 11), with the bench of commit ad49489 (fault matched by the
flattened partition instance name) and the top GDS merged with the renamed
via cells of commit 1685277. It started at 18:15, right after the
partition's whole run 4 had passed on the same partition GDS, with no row
in signoff/pending and nothing else running beside it. It ended at 19:57
(102 minutes). The peak memory in use on the machine was 35.1 GB of 47 GB.

2. Results
==========

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  grid         7 of 7 items passed, 321 s
   PASS  crossings    10 of 10 items passed, 375 s
   PASS  parasitics   3 of 3 items passed, 854 s
   PASS  macros       7 of 7 items passed, 932 s
   PASS  electrical   19 of 19 items passed, 1004 s
   PASS  slack        63 of 63 items passed, 1075 s
   PASS  corners      14 of 14 items passed, 1076 s
   PASS  rtl          6 of 6 items passed, 1106 s
   PASS  bench        15 of 15 items passed, 1117 s
   PASS  power        4 of 4 items passed, 1217 s
   PASS  coverage     3 of 3 items passed, 1286 s
   PASS  gatesim      22 of 22 items passed, 1373 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  exceptions   3 of 3 items passed, 1546 s
   PASS  constrained  26 of 26 items passed, 1547 s
   PASS  clocks       24 of 24 items passed, 1547 s
   PASS  sdc          33 of 33 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  lvs          7 of 7 items passed, 1710 s
   PASS  mutants      2 of 2 items passed, 2242 s
   FAIL  drc          3 of 6 items passed, 6107 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL alcyone_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

This is the first whole run of the top that completed. The two fixes of
run 3 hold: gatesim passes 22 of 22 (``bist_fault`` included) and LVS
finds no short. DRC, levels and goals print for the first time; levels
passes on the partition's whole run 4 (``build/signoff/alcyone_part/report.json
says PASS``) and the goals pass (channel pass 4,227 cycles of at most
4,230, vector latency 38 of 40, self-test 5,135 of 10,000). DRC fails.
The figures were written to runs/signoff.csv by the command.

Figures from the run's report.json:

- Slack (ns), timed with the partition's views: setup +0.0182, hold
  +0.0105.
- Clock: latency 0.652 ns, skew 0.057 ns, port skew 0.011 ns.
- Static drop, with each partition's power from its own run: VDD 0.800%
  (5.6 mV, at u_part3), VSS 0.938% (6.56 mV, at a clock buffer of the
  spine's south edge). Run 3, without the partitions' run, read 0.40% and
  0.60%.
- Power over the workload 603.6 mW; cells of all levels 772,225.
- Mutants 26 of 30 (86.7%) and 15 of 20 in the control logic (75%).
- Coverage: lines 98.67%, branches 97.81%.

3. DRC failure
==============

The deck ran on 583 of the die's 2,914 windows and found 17,995 markers
in three rules that the kit's stock blocks do not break::

   fail rule/M4.S.2: 84 of 'Min. horizontal spacing between M4 : 40nm' at (449.83, 441.42) ...
   fail rule/M4.W.3: 15352 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (42.88, 544.85) ...
   fail rule/M6.W.2: 2559 of 'Max. vertical width of M6 : 640nm' at (221.40, 491.40) ...

The shapes under the first markers were read from the top's GDS with
KLayout (a short script that lists the shapes of a layer within 0.15 um
of a point, with the cells they belong to):

- **M6.W.2** is the top's own grid. In the spine the M5 straps (0.12 um,
  vertical) join the M8 straps (1.12 um, horizontal) by a via stack
  (``add_pdn_connect -layers {M5 M8}``), whose M6 pads
  (``VIA_VIA56_14_1_80_340``, 0.054 x 1.094 um) are 1.094 um tall on a
  horizontal layer whose maximum width is 0.64 um. The markers lie in the
  spine (x 220 to 260 um) at every such crossing. A fix is to limit the
  stack's rows (or narrow the M8 straps in the spine) so that its M6 and M7
  pads stay within 0.64 um, and to rebuild the top; not done in this run.
- **M4.W.3** markers are the two 96 nm ends of the partition's grid vias
  ``alcyone_part_VIA_via4_5_216_96_2_1_250_58`` (M4 pad 0.216 x 0.096 um),
  which join the SRAMs' M4 power pins to the partition's M5 straps
  (``add_pdn_connect -grid sram -layers {M4 M5}``). They lie over the
  SRAMs (the first, at the top's (42.88, 544.85), is at (164.05, 231.60)
  in ``u_part2``, inside the SRAM of bank 1, slice 1). The SRAM has no
  layout, so in the top's GDS the pad stands alone. In the partition's own
  run the command draws the SRAMs' LEF pins ("black boxes with no layout,
  taken as their LEF pins"): the window of that run at the same place
  holds the pin, 16.62 x 0.096 um, under the pads, and the partition's deck
  found no M4.W.3 marker.
- **M4.S.2** markers lie where the east SRAM columns' pins are reached:
  the first is a partition VIA45 pad (``alcyone_part_VIA_VIA45_1_2_58_58``,
  0.148 x 0.096 um) 24 nm from a partition M4 wire, 1.1 um west of the
  SRAM of bank 0, slice 2 in ``u_part3``. The partition's own run found
  none in its 131 of 651 windows.

The top's configuration did not name the SRAMs' LEF, so the command had no
pins to draw for them inside the partition. The LEF is now named under the
SRAM's [[macro]] of the top (signoff/alcyone_top.toml). A DRC-only run
on the same GDS, started at 20:14, was not taken to its end: the spine's
grid fix (routing run 12) came first, and whole run 5 on it took its place
(runs/signoff_top_5.rst). The row alcyone_top:drc stands in signoff/pending
with these figures.
