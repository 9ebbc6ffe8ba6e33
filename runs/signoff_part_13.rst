=======================================
Partition whole sign-off, run 13
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 8 (``make signoff FLOW_CORES=8`` in a fresh clone of
commit 483d5f6 with an empty home folder, runs/release_8.rst), on
2026-12-26 from 11:04 to 12:11 UTC (67 minutes). A dry run of three CI
stages in another clone (bench and mutants on 3 cores at each level, the
unit benches) ran beside it from 11:10 to 11:25. The flow rebuilt the
partition from the RTL in the clone and wrote the same final DEF as
partition routing run 19 (0df95fac...). The partition's RTL is that of
commit 2cf9435, as in whole run 12; the bench is the top bench of commit
483d5f6, which holds a self-test from an idle core to 5,135 cycles and,
since commit da4ae0e, ends ``pass_after_pass`` with data behind a pass
with an odd rotation. ``signoff/pending`` is empty.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, design (14 of 14), structure, grid
   PASS  bench        16 of 16 items passed, 372 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  lvs (7 of 7), macros (7 of 7), equiv (6 of 6)
   PASS  crossings    7 of 7 items passed, 842 s
   PASS  rtl          7 of 7 items passed, 1331 s
   PASS  parasitics, electrical (19 of 19)
   PASS  slack        54 of 54 items passed, 1628 s
   PASS  corners      14 of 14 items passed, 1630 s
   PASS  power        4 of 4 items passed, 2140 s
   PASS  gatesim      24 of 24 items passed, 3020 s
   PASS  ir           2 of 2 items passed, 3037 s
   PASS  exceptions, constrained (26), clocks (24), sdc (33)
   PASS  drc          3 of 3 items passed, 3511 s
         note: the deck ran on 131 of the die's 651 windows
   PASS  mutants      2 of 2 items passed, 3853 s
         note: survivors 12, 16 and 25 (all modules)
   PASS  routing (6 of 6), goals
   SIGNOFF PASS alcyone_part: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The partition is signed off on this layout. Figures from the run's
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and bist; hold at FF
     - +30.4 ps; +12.4 ps
   * - Mutants caught, all modules and control logic
     - 27 of 30 (90%), 20 of 20 (100%)
   * - Coverage, lines and branches
     - 98.14%, 96.97%
   * - Static drop, VDD and VSS
     - 0.154%, 0.249% (1.74 mV)
   * - Clock: mean arrival of ``clk`` at SS, skew, slew
     - 331.2 ps, 25.2 ps, 53.3 ps
   * - Power over ``workload``
     - 160.7 mW
   * - ``bench_channel_pass_cycles``, ``bench_bist_cycles``
     - 4,230, 5,135

The bench check printed no note on its run time this time (its RTL
simulation figure is 37.5 s; run 12 noted 63 s against the advice of 40
s). The surviving mutants are the three of whole run 12, at
``qrd_arith_pkg.sv`` line 75, ``qrd_mult.sv`` line 29 and ``qrd_coef.sv``
line 40. The command wrote 27 figures to the clone's runs/signoff.csv,
which then read the same as the committed file.

3. Not checked here
===================

``lock`` read no lock folder in the clone. ``levels`` and ``record`` have
nothing to judge at this level, the kit has no antenna rules, and DRC ran
on the command's sample of windows, not the whole die.
