==========================================
Mutant runs at the top and the partition
==========================================

1. What was run
===============

The sign-off mutant check was run alone at both levels (``--only
mutants``, three cores each, both at once) before and after the
testbench changes listed in section 3. Each run draws 30 mutants over all
modules and 20 in control logic from the RTL in the working tree when it
starts. Other RTL changes landed between the two runs, so the second
draw is not the same set of mutants as the first, although most places
repeat. The bars are 26 of 30 (85%) over all modules and 14 of 20 (70%)
in control logic.

The run times are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Time
     - Testbench
   * - 1
     - partition
     - 991 s
     - before the changes
   * - 1
     - top
     - 1,327 s
     - before the changes
   * - 2
     - partition
     - 725 s
     - commit 906ae48
   * - 2
     - top
     - 1,241 s
     - commit 906ae48

2. Counts
=========

The counts of caught mutants are given below. Mutants proved equivalent
are replaced in the draw and are not counted.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Run 1
     - Run 2
   * - Partition, all modules
     - 25 of 30, fail
     - 27 of 30, pass
   * - Partition, control logic
     - 18 of 20, pass
     - 19 of 20, pass
   * - Top, all modules
     - 23 of 30, fail
     - 23 of 30, fail
   * - Top, control logic
     - 15 of 20, pass
     - 14 of 20, pass

3. Tests added
==============

Two rules were added to the testbench, and the stimulus of two runs was
widened. The bench passes at the top with all eleven runs in 26 s.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Mutants it catches
   * - A word that finds idle lanes takes the least latency of its kind in
       the run, and vectors spread by one cycle at most
     - Age counters of the vector grid that leave the grid off phase
       after idle, such as ``u_data.age[3]`` stuck at 0 (partition run 1,
       mutant 3), which delays a vector after 300 idle cycles by one
       cycle
   * - ``stream_rules`` adds 256 vectors one at a time and 256 tones one
       at a time, so that a partition takes matrices 40 to 200 cycles
       apart
     - Age counters of the matrix grid that end early, such as bit 3 of
       ``u_channel.age`` stuck at 1 in the increment (partition run 1,
       mutant 97), which lets a matrix start off the grid and meet the
       one before it in a lane
   * - ``extremes`` fills its pass with wide-range matrices and sends a
       full symbol
     - A carry-save bit of a lane adder tree (partition run 1, mutant 34)

Each new rule was seen to fail. The latency rule failed on mutant 3 above
("vector output 2224 after idle lanes took 39 cycles, where the least in
the run is 38"). The spread rule failed when its allowance was set to 0
in a copy of the testbench ("vector latency spreads from 38 to 39
cycles"), which shows that ``stream_rules`` has vectors that wait.

4. Survivors
============

The survivors of the second partition run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - Bit 1 of one entry of the leading-one count, ``shift_n`` of
       boundary unit 1 (all, 12)
     - Only one leading-one position reaches the entry, and no run gave
       that position. The range of the value was not analysed.
   * - Bit 15 of the imaginary product of ``g`` in the row scale stuck at
       0 (all, 16)
     - The bit lies near the rounding point of the product, and no run
       produced a difference at the output.
   * - Zero shift of ``coef2`` in the imaginary part of lane 5 (all, 25)
     - A shift of zero needs both exponents at 0, which no run reached.
   * - Bank match of the read enable of macro 0 stuck at 1 (control, 108)
     - Extra reads of a macro whose data and capture are not selected.
       No output can show it.

The survivors of the second top run lie at the same places as those of
the first, with one more in control logic (109). The final testbench was
also built outside the sign-off against the mutated netlist of the first
top run, and every one of its twelve survivors survived there too. The
survivors of the second run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - Reset value of ``bist_clear_q`` in partition 3 inverted (all, 5)
     - No output can show it (verification plan, section 9).
   * - Collar enable of one macro in partition 0 stuck at 1 (all, 20)
     - Idle reads that no output uses (verification plan, section 9).
   * - First stage of the ``gate_en`` synchronizer inverted (all, 24)
     - Changes when idle gates may close, which is power only.
   * - Root clock-gate override of partition 0 stuck at 1 (all, 25)
     - Keeps one gate open, which is power only.
   * - Bit 4 of the lower saturation limit of ``coef1`` in lane 5 of
       partition 1 (all, 12)
     - No value lies between the true and the changed limit
       (verification plan, section 9).
   * - Bit 0 of the target select of boundary unit 0 in partition 3
       (all, 1), and the prefix condition of boundary unit 2 (control, 95)
     - Datapath selects that no run reached with a differing operand.
   * - Entries of the leading-one count in boundary units 1 and 2 (all, 8,
       and control, 98)
     - Leading-one positions that no run produced.
   * - Energy base and pivot weight conditions in boundary units 0 and 1
       of partition 1 (control, 105 and 106)
     - Datapath conditions that no run reached with a differing operand.
   * - Bit 5 of the matrix start-grid age in partition 1 inverted
       (control, 102)
     - The grid bits count as before and the limit is reached at the same
       time (verification plan, section 9).
   * - Reset of the self-test compare pipeline in partition 0 lost
       (control, 109)
     - The pipeline empties within three cycles of the reset, while the
       fail flags are held at 0 for the whole reset.

At the top, five of the seven survivors over all modules change no
output, so at most 25 of 30 can be caught and the bar of 26 cannot be
met by testbench changes for this draw. The sign-off's analysis of
differences that no output uses would replace them, but it was skipped
because the design is too large.

5. Idle-core check
==================

The four survivors at the top that change no data output include three
that change the macro clocks or enables of an idle core. The testbench now
checks that intent (verification plan, section 2, idle core): the macro
model counts its clock edges and its edges with ``ce_in`` high, and the
bench compares the counts over an idle span with the setting of
``gate_en``. The check looks only at the macro model's own pins, so it
runs unchanged on netlists.

Each survivor of the top's draw was run with tb/run_mutants.py, on the
mutated netlist of the sign-off's last top mutant run (selected by its
number) and on a copy of the RTL with the edit made by hand. The results
are given below.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Mutant
     - Result
     - First failing run and message, mutated netlist
   * - Collar enable of one macro in partition 0 stuck at 1 (all, 20)
     - caught
     - ``stream_rules``: idle core: ce_in not low at 96 macro clock edges
   * - First stage of the ``gate_en`` synchronizer inverted (all, 24)
     - caught
     - ``workload``: idle core with gate_en 1: 23808 macro clock edges in
       992 cycles, want 0
   * - Root clock-gate override of partition 0 stuck at 1 (all, 25)
     - caught
     - ``workload``: idle core with gate_en 1: 5952 macro clock edges in
       992 cycles, want 0
   * - Reset value of ``bist_clear_q`` inverted (all, 5)
     - survives
     - no output or macro pin shows it
   * - Bit 4 of the lower saturation limit of ``coef1`` (all, 12)
     - survives
     - equivalent
   * - Target select and leading-one count of the boundary units (all, 1
       and 8)
     - survive
     - need operands that no stimulus set reaches

With the three caught, the draw gives 26 of 30 at the top, the bar. All
eleven runs pass on the unmutated RTL at the top (26.0 s) and at the
partition (27.1 s), and on the unmutated netlist (16.9 s). No
partition-level mutant run was made with the new check.

6. Open items
=============

The datapath survivors need operands chosen from the units' value
ranges, which were not derived. Matrices whose columns are 4 to 16 times
each other were tried in a copy of the ``extremes`` stimulus and caught
none of them, so that stimulus was not kept.

7. Coverage
===========

The coverage check was run once at the top (``--only coverage``, one
core, 730 s) with the final testbench, and it passed with the figures
below.

.. list-table::
   :header-rows: 1

   * - Measure
     - Covered
     - Bar
   * - Lines
     - 1,773 of 1,797 (98.7%)
     - 90%
   * - Branches
     - 619 of 633 (97.8%)
     - 90%

The largest uncovered group is saturation, which no run reached: the
lane sums against their limits (four arms in ``qrd_lane``), the outputs
of the reciprocal and the inverse square root, and the shift clamps of
the row scale. Next come the minimum-shift clamps of the mu paths in
three places of the boundary unit and one count range of its
normalization, and in the self-test controller the default state and
the full cycle count, which needs 65,535 cycles.
