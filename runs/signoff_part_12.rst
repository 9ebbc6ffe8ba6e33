=======================================
Partition whole sign-off, run 12
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 7 (``make signoff FLOW_CORES=8`` in a fresh clone of
commit bdd3ae0 with an empty home folder, runs/release_7.rst), on
2026-12-25 from 11:08 to 13:09 UTC (121 minutes), alone on the machine
apart from short single-thread simulations. The flow rebuilt the
partition from the RTL in the clone and wrote the same final DEF as
partition routing run 19 (0df95fac...). The partition's RTL is that of
commit 2cf9435, whose row-scale unit and output-scaling units serve a
matrix within 7 cycles, so that a partition's starts lag its arrivals by
1 cycle at most; the bench is the top bench of commit 7b38227, whose
``pass_after_pass`` holds the passes behind close pauses.
``signoff/pending`` is empty.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, grid, design (14 of 14)
   PASS  bench        16 of 16 items passed, 332 s
         note: the runs took 63 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  crossings    7 of 7 items passed, 559 s
   PASS  coverage     3 of 3 items passed, 582 s
   PASS  equiv        6 of 6 items passed, 866 s
   PASS  macros (7 of 7), lvs (7 of 7), rtl, power, parasitics,
         electrical (19 of 19)
   PASS  slack        54 of 54 items passed, 3815 s
   PASS  corners      14 of 14 items passed, 3818 s
   PASS  gatesim      24 of 24 items passed, 4594 s
   PASS  ir           2 of 2 items passed, 5005 s
   PASS  drc          3 of 3 items passed, 5142 s
         note: the deck ran on 131 of the die's 651 windows
   PASS  mutants      2 of 2 items passed, 5265 s
         note: survivors 12, 16 and 25 (all modules)
   PASS  routing (6 of 6), exceptions, constrained (26), clocks (24),
         sdc (33), goals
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
     - 98.14% (1,321 of 1,346), 96.97% (416 of 429)
   * - Static drop, VDD and VSS
     - 0.154% (1.08 mV), 0.249% (1.74 mV)
   * - Clock: mean arrival of ``clk`` at SS, skew, slew
     - 331.2 ps, 25.2 ps, 53.3 ps
   * - Power over ``workload``
     - 160.7 mW
   * - ``bench_channel_pass_cycles``, ``bench_channel_latency_cycles``
     - 4,230, 134

The surviving mutants are the three of the partition listed before (the
project's open items), at ``qrd_arith_pkg.sv`` line 75, ``qrd_mult.sv``
line 29 and ``qrd_coef.sv`` line 40. The command rewrote the partition's
rows of runs/signoff.csv: ``bench_channel_pass_cycles`` 4,230 (4,229; the
workload's pass behind four close pauses),
``bench_backpressure_stall_cycles`` 238 (241), the idle window 19,547 to
20,419 ns (19,532 to 20,403), ``cell_area_um2`` 33,617.4 (32,924.5),
``hold_slack_ns`` 0.012366 (0.011799), ``setup_slack_ns`` 0.030425
(0.015503), ``power_mw`` 160.692 (160.959), ``synth_cells`` 186,243
(184,099), ``timed_endpoints`` 249,308 (243,095) and ``wire_length_um``
1.37894e+06 (1.35016e+06).

3. Not checked here
===================

``lock`` read no lock folder in the clone. ``levels`` and ``record`` have
nothing to judge at this level, the kit has no antenna rules, and DRC ran
on the command's sample of windows, not the whole die.
