==================================
Top whole sign-off, run 12
==================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 5`` in the clone of
release run 6 (commit 23c7ac6, empty home folder, runs/release_6.rst), on
2026-12-25 from 07:15 to 09:10 UTC, after partition whole run 11 had
ended SIGNOFF PASS in the same build. The layout is top routing run 21
(final DEF 75cc222f...) on partition routing run 18. ``signoff/pending``
is empty.

A first attempt at ``-j 8``, started by ``make signoff`` at 06:59, was
killed by the kernel for want of memory four minutes in (its main process
held 18.6 GB), and left no report. A 24 GB swap file was then added to
the machine, and the command was run again directly at ``-j 5``. Flat
timing and idle power ran beside this run once its netlist and
parasitics were written (release run 6).

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, design (14 of 14), grid, macros,
         crossings (10 of 10), parasitics, electrical (19 of 19)
   PASS  slack        63 of 63 items passed, 1062 s
         note: timed by the project's Liberty views as given, not flat:
         alcyone_part
   PASS  corners, power
   PASS  bench        16 of 16 items passed, 1332 s
   PASS  equiv        6 of 6 items passed, 1428 s
   PASS  exceptions, constrained (26), clocks (24), sdc (33), routing,
         rtl, lvs (7 of 7), ir (2 of 2)
   PASS  coverage     3 of 3 items passed, 1712 s
   PASS  gatesim      24 of 24 items passed, 2069 s
   PASS  mutants      2 of 2 items passed, 3217 s
         note: survivors 2, 9, 13 (all modules), 96, 99, 104, 105
         (control logic)
   PASS  drc          3 of 3 items passed, 6882 s
         note: the deck ran on 583 of the die's 2914 windows
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults, record (27 figures written to runs/signoff.csv)
   SIGNOFF PASS alcyone_top: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

The top is signed off on this layout, and ``levels`` reads the
partition's SIGNOFF PASS of whole run 11. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and bist; hold at FF
     - +24.3 ps; +10.1 ps
   * - Mutants caught, all modules and control logic
     - 27 of 30 (90%), 16 of 20 (80%)
   * - Coverage, lines and branches
     - 98.59% (1,883 of 1,910), 97.80% (667 of 682)
   * - Static drop, VDD and VSS
     - 0.894%, 1.494%
   * - Goals
     - ``bench_channel_pass_cycles`` 4,229 (at most 4,230),
       ``bench_vector_latency_cycles`` 38 (40), ``bench_bist_cycles``
       5,135 (10,000), die area 290,540 um2 (290,600)

The surviving mutants sit at the places that survived in earlier draws:
2 and 96 (``qrd_boundary.sv`` line 635), 104 (line 375), 105 (line 796),
9 and 99 (``qrd_arith_pkg.sv`` line 75) and 13 (``qrd_coef.sv`` line 68);
none lies in the changed channel controller or input port. Figures that
the command rewrote in runs/signoff.csv against whole run 11: setup slack
+24.3 ps (+55.5), hold slack +10.1 ps (+10.5),
``bench_channel_pass_cycles`` 4,229 (4,234),
``bench_channel_latency_cycles`` 134 (139), the idle window 19,532 to
20,403 ns (19,536 to 20,408), synthesized cells 38,875 (38,115), cell area
7,133.27 um2 (6,942), wire length 617,557 um (612,490), timed endpoints
68,219 (66,587) and power 674.621 mW (664.036).

3. Not checked here
===================

``lock`` read no lock folder in the clone, nothing is frozen or listed
under [[rebuilt]] or [[fault]], and the kit has no antenna rules. DRC ran
on the command's sample of windows, not the whole die. Slack inside the
partitions is timed by their views here; flat timing across both levels
is the project's ``make check-flat`` (runs/release_6.rst). The mutant
check did not try survivors for differences that no output uses, since
the design is too large for it.
