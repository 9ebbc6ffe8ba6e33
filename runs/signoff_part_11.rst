=======================================
Partition whole sign-off, run 11
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml --record -j 6`` as the first step
of release run 6 (``make signoff`` in a fresh clone of commit 23c7ac6 with
an empty home folder, runs/release_6.rst), on 2026-12-25 from 05:31 to
06:59 UTC (88 minutes), alone on the machine. The flow rebuilt the
partition from the RTL in the clone and wrote the same final DEF as
partition routing run 18 (58eb68da...). The partition's RTL is that of
commit 8febd4d, whose partitions start a matrix in the first cycle that
the matrices in flight leave free; the bench is the top bench of the same
commit. ``signoff/pending`` is empty.

A first attempt of the same command in the same clone, at ``-j 10`` from
05:03, was killed by the kernel for want of memory eleven minutes in,
after its equivalence check, while other timing sessions ran beside it on
the machine; it left no report. This run is the second.

2. Results
==========

Excerpt of the command's output (notes shortened)::

   PASS  size, placement, structure, grid, design (14 of 14)
   PASS  bench        16 of 16 items passed, 658 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  macros, crossings (7 of 7)
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  lvs          7 of 7 items passed, 1040 s
   PASS  electrical (19 of 19), parasitics, slack (54 of 54), corners,
         rtl, power
   PASS  ir           2 of 2 items passed, 3403 s
   PASS  gatesim      24 of 24 items passed, 3461 s
   PASS  drc          3 of 3 items passed, 3915 s
         note: the deck ran on 131 of the die's 651 windows
   PASS  mutants      2 of 2 items passed, 4236 s
         note: survivors 12, 16 and 25 (all modules)
   PASS  routing, exceptions, clocks (24), constrained (26), sdc (33),
         goals
   SIGNOFF PASS alcyone_part: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

The partition is signed off on this layout. Figures from the run's
report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, func and bist; hold at FF
     - +15.5 ps; +11.8 ps
   * - Mutants caught, all modules and control logic
     - 27 of 30 (90%), 20 of 20 (100%)
   * - Coverage, lines and branches
     - 98.13% (1,314 of 1,339), 96.94% (412 of 425)
   * - Static drop, VDD and VSS
     - 0.157%, 0.177%
   * - ``bench_channel_pass_cycles``, ``bench_channel_latency_cycles``
     - 4,229, 134

The surviving mutants are the three of the partition listed before (the
project's open items). The command rewrote the partition's rows of
runs/signoff.csv: ``bench_channel_pass_cycles`` 4,229 (4,234),
``bench_channel_latency_cycles`` 134 (139), the idle window 19,532 to
20,403 ns (19,536 to 20,408), ``cell_area_um2`` 32,924.5 (32,931.7),
``hold_slack_ns`` 0.011799 (0.012016), ``setup_slack_ns`` 0.015503
(0.023065), ``power_mw`` 160.959 (158.51), ``synth_cells`` 184,099
(184,913), ``timed_endpoints`` 243,095 (242,447) and ``wire_length_um``
1.35016e+06 (1.43642e+06).

3. Not checked here
===================

``lock`` read no lock folder in the clone. ``levels`` and ``record`` have
nothing to judge at this level, the kit has no antenna rules, and DRC ran
on the command's sample of windows, not the whole die.
