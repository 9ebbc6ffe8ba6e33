===================================
Top whole sign-off, run 14
===================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 5`` as the second step
of release run 8 (``make signoff FLOW_CORES=8`` in a fresh clone of
commit 483d5f6, runs/release_8.rst), on 2026-12-26 from 12:11 to 13:39
UTC (88 minutes), beside the target's checks that read only the layouts
(12:11 to 12:12). The flow wrote the same final DEF as top routing run
22 (6b0986d4...). The RTL is that of commit 2cf9435, as in whole run 13.
The bench is that of commit 483d5f6: against whole run 13 it holds a
self-test from an idle core to 5,135 cycles, and ``pass_after_pass``
ends with data behind a pass with an odd rotation (commit da4ae0e).

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, structure, placement, design (14 of 14), grid
   PASS  crossings (10 of 10), equiv (6 of 6)
   PASS  parasitics, electrical (19 of 19)
   PASS  slack        63 of 63 items passed, 664 s
   PASS  corners, macros, power
   PASS  coverage     3 of 3 items passed, 846 s
   PASS  bench        16 of 16 items passed, 1058 s
   PASS  constrained (26), exceptions, clocks (24), sdc (33), routing,
         ir (2 of 2), rtl, lvs (7 of 7)
   PASS  gatesim      24 of 24 items passed, 1396 s
   PASS  mutants      2 of 2 items passed, 2484 s
         note: survivors 2, 9, 13 (all modules), 96, 99, 104, 105
         (control logic)
   PASS  drc          3 of 3 items passed, 5262 s
         note: the deck ran on 583 of the die's 2914 windows
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults, record (27 figures written to runs/signoff.csv)
   SIGNOFF PASS alcyone_top: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

The top is signed off on this layout, and ``levels`` reads the
partition's SIGNOFF PASS of whole run 13. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and bist; hold at FF
     - +24.8 ps; +11.8 ps
   * - Mutants caught, all modules and control logic
     - 27 of 30 (90%), 16 of 20 (80%)
   * - Coverage, lines and branches
     - 98.33% (1,885 of 1,917), 97.38% (668 of 686)
   * - Static drop, VDD and VSS
     - 0.893% (6.25 mV at ``u_part3``), 1.518% (10.6 mV at a hold
       buffer of the south edge)
   * - Mean arrival of ``clk`` at SS, TT and FF; port skew at SS
     - 607.4, 461.7 and 377.3 ps; 12.6 ps
   * - Power over ``workload``
     - 672.9 mW
   * - Goals
     - ``bench_channel_pass_cycles`` 4,230 (at most 4,230),
       ``bench_vector_latency_cycles`` 38 (40), ``bench_bist_cycles``
       5,135 (10,000), die area 290,540 um2 (290,600)

Mutant 20 (``alcyone_top.sv`` line 399), which survived whole run 13, is
caught by the scenario that commit da4ae0e added to ``pass_after_pass``.
The surviving mutants 2, 9, 13, 96, 99, 104 and 105 are those of whole
run 13. The bench check printed no note on its run time (its RTL
simulation figure is 38.4 s; the dry run of three CI stages beside the
partition's run noted 48 s at the top, runs/ci_dry_run.rst, section 12).
The command wrote 27 figures to the clone's runs/signoff.csv, which then
read the same as the committed file.

3. Not checked here
===================

``lock`` read no lock folder in the clone, nothing is frozen or listed
under [[rebuilt]] or [[fault]], and the kit has no antenna rules. DRC ran
on the command's sample of windows, not the whole die. Slack inside the
partitions is timed by their views here; flat timing across both levels
is the project's ``make check-flat`` (runs/release_8.rst). The mutant
check did not try survivors for differences that no output uses, since
the design is too large for it. Its draw holds no mutant of the
self-test's flush wait (``qrd_bist_ctrl.sv`` line 158); the hand-made
mutant of runs/mutants.rst, section 20, is that one.
