===================================
Top whole sign-off, run 13
===================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 5`` as the second step
of release run 7 (``make signoff FLOW_CORES=8`` in a fresh clone of
commit bdd3ae0, runs/release_7.rst), on 2026-12-25 from 13:09 to 15:14
UTC (125 minutes), beside the target's checks that read only the layouts
and, from 13:57, ``make check-flat`` and ``make check-power`` run by hand
in the same clone on this run's netlist and parasitics. The flow wrote
the same final DEF as top routing run 22 (6b0986d4...). The RTL is that
of commit 2cf9435 (the partitions' schedule and the input port's copy of
the new set of barred distances); the bench is that of commit 7b38227.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, design (14 of 14), grid, equiv
   PASS  parasitics, rtl, electrical (19 of 19)
   PASS  bench        16 of 16 items passed, 1145 s
   PASS  slack        63 of 63 items passed, 1146 s
   PASS  corners, crossings (10 of 10), macros, power
   PASS  coverage     3 of 3 items passed, 1526 s
   PASS  lvs (7 of 7), ir (2 of 2), exceptions, constrained (26),
         clocks (24), sdc (33), routing
   PASS  gatesim      24 of 24 items passed, 2240 s
   PASS  mutants      2 of 2 items passed, 3550 s
         note: survivors 2, 9, 13, 20 (all modules), 96, 99, 104, 105
         (control logic)
   PASS  drc          3 of 3 items passed, 7479 s
         note: the deck ran on 583 of the die's 2914 windows
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   N/A   faults, record (27 figures written to runs/signoff.csv)
   SIGNOFF PASS alcyone_top: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, faults, record

The top is signed off on this layout, and ``levels`` reads the
partition's SIGNOFF PASS of whole run 12. Figures from the run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and bist; hold at FF
     - +24.8 ps; +11.8 ps
   * - Mutants caught, all modules and control logic
     - 26 of 30 (87%), 16 of 20 (80%)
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

The surviving mutants 2, 9, 13, 96, 99, 104 and 105 sit at the places
that survived in earlier draws. Mutant 20 (``alcyone_top.sv`` line 399,
``tap_valid[1]`` stuck at 0 in the unit order of a vector pair) is new:
on this RTL no data symbol of the bench followed a pass with an odd
rotation. Commit da4ae0e adds one to ``pass_after_pass``, which fails on
a copy of the RTL with that mutant; this run predates it. Figures that
the command rewrote in runs/signoff.csv against whole run 12:
``bench_channel_pass_cycles`` 4,230 (4,229; the workload's pass behind
four close pauses), ``bench_backpressure_stall_cycles`` 238 (241), the
idle window 19,547 to 20,419 ns (19,532 to 20,403), setup slack +24.8 ps
(+24.3), hold slack +11.8 ps (+10.1), synthesized cells 38,271 (38,875),
cell area 6,946.9 um2 (7,133.3), wire length 616,289 um (617,557), timed
endpoints 66,767 (68,219) and power 672.919 mW (674.621).

3. Not checked here
===================

``lock`` read no lock folder in the clone, nothing is frozen or listed
under [[rebuilt]] or [[fault]], and the kit has no antenna rules. DRC ran
on the command's sample of windows, not the whole die. Slack inside the
partitions is timed by their views here; flat timing across both levels
is the project's ``make check-flat`` (runs/release_7.rst). The mutant
check did not try survivors for differences that no output uses, since
the design is too large for it.
