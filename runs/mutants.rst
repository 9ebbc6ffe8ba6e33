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

8. Value ranges of the datapath survivors
=========================================

The datapath survivors of section 4 were traced to the value ranges that
the arithmetic allows, which tests/test_ranges.py checks on the model, and all of them lie outside those ranges. The
bounds are derived in the verification plan, section 9. A part entering
boundary unit 1 is at most 2^17, so its leading-one count is 3 or more
(4 or more in every matrix tried), while partition mutant 12 changes the
entry for count 2 and top mutant 99 the entry for count 1. A nonzero prefix sum has a count of 0 to 2, while
top mutant 8 changes the entry for count 11. A zero shift of ``coef2``
with a nonzero product needs ``kappa`` of 64 or more beside a ``mu`` part
of 8 or more. In a single rotation ``kappa |mu|^2`` is below 1, and in the
columns whose rotations share the ``mu`` exponent ``kappa`` stays below 16
(partition mutant 25). Bit 15 of the ``g`` product lies below the
rounding bit, which is bit 19 or above for every ``|g|`` below 64, and
``|g|`` stays below 16 (partition mutant 16).

Which entry each mutant changes was read off the mutated netlists of the
last whole runs. Partition mutant 12 is the constant 2, selected by bit 18
of the flags, and top mutant 99 the constant 1, selected by bit 19. Top
mutant 8 is the constant 11 of the prefix count, selected by bit 8 of the
sum.

The selects and conditions of the top's boundary units (mutants 1, 96,
106 and 107) load a register in more cycles, or skip a load that the next
one overwrites, and each such register is read only in the cycle after
one of its own loads (verification plan, section 9). Top mutant 1 is the
first multiplexer of the target select, whose held value takes bit 0 at 1
whenever no prefix decision is made. The mutants of this section cannot
be caught by any test.

9. Run value_ranges
===================

A twelfth run, ``value_ranges``, was added to the testbench. Its channel
pass is set E (verification plan, section 1.2), 32 matrices that a hill
climb on the arithmetic model drove to the largest lane parts into each
boundary unit, the largest ``mu``, ``kappa`` and ``|g|``, each in four
forms on four tones. It reaches leading-one counts of 4, 3 and 3 in units
1 to 3 (5, 4 and 3 before), within one of what the bounds allow, and a
``kappa`` of 15.97 in rotation 5 (4.98 before).

The run also holds two checks at the macro pins, in the manner of the
idle-core check:

- Over a full data symbol the macros must be enabled at exactly
  three clock edges per tone, the record's three slices in one bank.
  This is the intent behind partition mutant 108 (107 in the draws of
  section 11), whose extra reads no output shows.
- For 64 cycles of ``scan_en`` in the middle of a data symbol no macro
  may see ``ce_in`` high (SR-3). The core is not judged during the hold,
  since on a netlist the chains shift, and both resets then follow as at
  power-up.

The run takes about 2 s in the simulator, and the twelve runs took
29.3 s together in the hand-mutant build below.

10. Hand-made mutants
=====================

Each survivor of sections 4 and 8 was made by hand in a copy of the RTL
with tb/run_mutants.py, together with the neighbouring counts that set E
reaches and a lost scan hold, and every run of the testbench was made
against each. The results are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Mutant
     - Result
     - First failing run and message
   * - Leading-one count 4 of boundary unit 1 read as 6
     - caught
     - ``value_ranges``: output beat 0 differs from the model in 9 values
   * - Leading-one count 3 of boundary unit 2 read as 2
     - caught
     - ``value_ranges``: output beat 48 differs from the model in 4 values
   * - Leading-one count 3 of boundary unit 3 read as 1
     - caught
     - ``extremes``: output beat 822 differs from the model in 1 value
   * - Bank match of the read enable of bank 0, slice 0 stuck at 1
     - caught
     - ``value_ranges``: a data symbol of 1024 beats enabled macros at
       7168 clock edges, want 6144
   * - Macro enable not held while ``scan_en`` is high
     - caught
     - ``value_ranges``: scan hold: ce_in not low at 384 macro clock edges
       while scan_en was high
   * - Leading-one count 2 of unit 1 read as 0 (partition 12), count 1
       read as 33 (top 99), prefix count 11 read as 27 (top 8)
     - survive
     - no run fails
   * - Bit 15 of the ``g`` product (partition 16), zero shift of
       ``coef2`` lost in every lane and part (partition 25)
     - survive
     - no run fails
   * - Target select of units 0 and 2, energy base of unit 1, pivot
       weight of unit 0 (top 1, 96, 106 and 107)
     - survive
     - no run fails

Apart from the count 3 of unit 3, which ``extremes`` already reached,
every caught mutant passes all eleven earlier runs. With no mutant on all
twelve runs pass. Each check that the run adds was thus seen to fail once.

11. Mutant runs 3 and 4
=======================

The command's mutant check was run again alone, with two cores for each
level. Run 3 is the partition on the RTL with the scan hold of SR-3 and
the testbench of section 5 (1,202 s). Run 4 is both levels on the same
RTL with ``value_ranges`` added (partition 1,257 s, top 1,710 s, side by
side). Both partition runs drew the same 50 mutants, and the change of
SR-3 put no mutant on the scan hold at either level. The counts are given
below, with run 2 and the top's whole run 6 (on the RTL before SR-3) for
comparison.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - Run 3
     - Run 4
   * - Partition, all modules
     - 27 of 30 (run 2)
     - 27 of 30
     - 27 of 30, pass
   * - Partition, control logic
     - 19 of 20 (run 2)
     - 19 of 20
     - 20 of 20, pass
   * - Top, all modules
     - 26 of 30 (whole run 6)
     -
     - 26 of 30, pass
   * - Top, control logic
     - 15 of 20 (whole run 6)
     -
     - 15 of 20, pass

At the partition the read count of ``value_ranges`` catches mutant 107,
the bank match of section 4. The survivors of run 4 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why it survives
   * - Partition 12 (all), top 99 (control): entries of the leading-one
       count of boundary unit 1
     - Counts that no lane value forms (section 8)
   * - Partition 16 (all): bit 15 of the imaginary ``g`` product
     - Below the rounding bit for every ``|g|`` that occurs (section 8)
   * - Partition 25 (all): zero shift of ``coef2`` in lane 5
     - No rotation has a zero shift with a nonzero product (section 8)
   * - Top 8 (all): entry 11 of the prefix count of boundary unit 2
     - A nonzero prefix sum has a count of 0 to 2 (section 8)
   * - Top 1 (all) and 96, 106, 107 (control): target select, energy
       base and pivot weight of boundary units 0 to 2
     - Loads that no later cycle reads (section 8)
   * - Top 5 (all): reset value of ``bist_clear_q`` in partition 3
     - No output can show it (section 4)
   * - Top 12 (all): bit 4 of the lower saturation limit of ``coef1``
     - No value lies between the true and the changed limit (section 4)
   * - Top 103 (control): bit 5 of the matrix start-grid age
     - The grid bits count as before (section 4)

The top's draw holds the mutants of whole run 6 at the same places, with
mutant 20 (the enable at a macro's ``ce_in`` pin) now on the enable behind
the scan hold. Every survivor there is one that no test can catch, so 26
of 30 and 15 of 20 are the most that this draw allows. The command again skipped its analysis of differences
that no output uses, because the design is too large.

12. Bench and coverage with value_ranges
========================================

The command's bench and coverage checks were run alone at both levels
(``--only bench,coverage``, two cores each) on the testbench of run 4.
Both passed at both levels, with all twelve runs ending in ``BENCH PASS``.
The results are given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Twelve runs
     - ``value_ranges``
     - Lines
     - Branches
   * - Top
     - 26.5 s
     - 1.8 s
     - 1,784 of 1,808 (98.67%)
     - 626 of 640 (97.81%)
   * - Partition
     - 30.3 s
     - 2.0 s
     - 1,318 of 1,340 (98.36%)
     - 415 of 427 (97.19%)

At both levels ``value_ranges`` printed 6,144 enabled macro clock edges of
25,452 over the data symbol, and 1,536 clock edges with none enabled over
the scan hold. The coverage percentages equal those of the last whole
runs. The lines and branches left uncovered were not compared with theirs.

13. Gate-level runs of value_ranges
===================================

The scan hold shifts the chains of a netlist, so ``value_ranges`` was also
run on the routed netlists of the current build, the top's and the
partition's, in the four-state simulator named in ``tools/README.rst``,
with the kit's cell models as the reset gate test makes them (50 ps from
clock to output). It passed from each of five start states (all ones, all
zeros and three random states). Over the hold the macros saw 948 clock
edges instead of 1,536, because the shifted gate enables close some
partition clocks, and none of them was enabled. The recovery by both
resets and the 64 tones after it passed in every run. The RTL passed the
same run in that simulator as well.

14. Open items
==============

The command's own gate-level check has not yet run ``value_ranges``. The
runs of the testbench now number twelve, the most that the command
allows.

15. Runs folded
===============

With ``overlaps`` added the testbench held thirteen runs, and the command
takes twelve at most. ``value_ranges`` was therefore folded into
``extremes``. The pass of set E now follows the data symbol of set X at
once, and the phases of ``value_ranges`` follow unchanged, with the read
count over the symbol of set E and the scan hold. The sections above name
the runs as they stood when each was made.

The hand-made mutants of section 10 that ``value_ranges`` and ``extremes``
caught were run again with tb/run_mutants.py against the twelve runs of
the folded testbench, at the top on the RTL in Verilator. Each is still
caught, by ``extremes`` alone, as listed below. The output positions are
those of section 10 moved by the 3,072 outputs of set X.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Mutant
     - Result
     - Message of ``extremes``
   * - Leading-one count 4 of boundary unit 1 read as 6
     - caught
     - output beat 3072 differs from the model in 9 values
   * - Leading-one count 3 of boundary unit 2 read as 2
     - caught
     - output beat 3120 differs from the model in 4 values
   * - Leading-one count 3 of boundary unit 3 read as 1
     - caught
     - output beat 822 differs from the model in 1 value
   * - Bank match of the read enable of bank 0, slice 0 stuck at 1
     - caught
     - a data symbol of 1024 beats enabled macros at 7168 clock edges,
       want 6144
   * - Macro enable not held while ``scan_en`` is high
     - caught
     - scan hold: ce_in not low at 384 macro clock edges while scan_en was
       high

With no mutant on, all twelve runs pass, in 32.1 s together, against
32.3 s for the thirteen runs before the fold in the same build. The
command's bench, coverage, mutant and gate-level checks have not been run
on the folded testbench, and the other hand-made mutants of
tb/run_mutants.py were not run again.

16. The runner's whole list
===========================

SR-3's access hold moved the macro's enable pin from ``pin_ce`` to
``macro_ce``, and the runner's edit ``collar_ce_stuck`` stopped the runner
before it simulated anything. The edit now follows ``macro_ce``, and the
runner's default output folder lies under ``build/``. ``python3
tb/run_mutants.py`` with its default list then ran on the RTL and bench
of commit b457299, at the top in Verilator, all twelve runs against each
of the 18 hand-made mutants, from 16:14 to 16:46 UTC on 2026-12-23. With
no mutant on, all twelve runs pass (42.2 s). Eight are caught and ten
survive, as sections 5, 10 and 15 had them:

- caught: ``collar_ce_stuck`` and ``bank_match_stuck`` (the read count of
  ``extremes``), ``gate_en_sync_inverted`` and ``root_override_stuck``
  (the idle-core check of ``workload``), ``lane_count_4``,
  ``lane_count_3``, ``last_count_3`` (output values of ``extremes``) and
  ``scan_hold_lost`` (the scan hold of ``extremes``);
- survive: ``bist_clear_reset``, ``lane_count_2``, ``lane_count_1``,
  ``prefix_count_11``, ``g_product_bit_15``, ``coef2_zero_shift``,
  ``target_hold_bit``, ``target_first_lost``, ``energy_base_always`` and
  ``pivot_weight_always``, each with its argument in sections 4 and 8.

The top's whole run 7, on the same RTL with the bench of commit c374f64,
scored 26 of 30 and 15 of 20, as run 6 did (runs/signoff_top_7.rst).
Its survivors were not compared one by one with run 6's.

17. Probe with the open run left out
====================================

The sign-off command's coverage and mutant checks need every bench run to
pass with no mutant on. Since ``pass_after_pass`` fails on the open miss
of the pass behind a pass (specification, section 6.3), both checks stop
with an error at both levels and are listed in ``signoff/pending``. As a
probe, the same checks of the top were run alone on a copy of commit
1533d58 whose bench lists (``plusargs`` of both design files) leave out
``pass_after_pass`` and whose pending list leaves out the rows of these
checks, with ``signoff run signoff/alcyone_top.toml --only
coverage,mutants -j 3`` on 2026-12-24 from 05:40 to 06:01 UTC. The copy
was not committed, and the probe is no sign-off run.

::

   PASS  coverage     3 of 3 items passed, 563 s
   PASS  mutants      2 of 2 items passed

The figures were lines 98.53% and branches 97.70%, mutants 27 of 30
(90%) and 14 of 20 in control logic (70%), against bars of 26 and 14. A
probe of the same kind on commit ea4440c (the twenty-run bench before the
runs were folded into twelve) gave the same figures and the same ten
survivors:

- 2, 96 (``qrd_boundary.sv`` line 635), 105 (line 375) and 106 (line
  796): the boundary units' selects and conditions of section 8, which
  load a register in more cycles or skip a load that the next one
  overwrites;
- 9 and 99 (``qrd_arith_pkg.sv`` line 75) and 13 (``qrd_coef.sv`` line
  68): constants of entries that the value ranges of section 8 never
  select;
- 103, bit 5 of the matrix grid's ``age`` in ``qrd_channel_ctrl.sv``
  inverted. It moves the cycle at which the grid restarts after the lanes
  have emptied by 32 cycles. Only a matrix that arrives off the grid in
  that window, after a pause of its partition of over 100 cycles, could
  show it. No run makes such a pause with the right phase, and no test was
  added for it;
- 109, the reset of the self-test compare's ``check`` pipeline in
  ``qrd_bist_compare.sv`` lost. The pipeline then keeps up to three read
  slots across a core reset. No run was added for a core reset in the read
  slots of a self-test followed at once by a compare, so this survivor is
  open as well.

Both survivors are now caught by scenarios added to the end of two runs
(commit 82c6cee). For 103 the window lies after a core reset rather than
after a pause. The count resets to 128, which the mutated readers see as
160, so the mutated count runs for 32 partition clock edges before it
holds, while after a matrix start both counts reach 128 at the same edge.
The partition's clock gate closes soon after the release, so the window
stays open until its first matrix. ``reset_channel`` now resets the idle
core and sends tones 0 to 3 one at a time, each alone behind a discarded
data beat. They reach partitions 0 to 3 after 10, 14, 19 and 23 edges,
off the mutated grid, and the latency rule for a matrix that finds idle
lanes sees the wait. For 109, ``bist`` now cuts a self-test in the last
march element of the second background by a 20 ps reset pulse, which
holds the partitions in reset for two edges. The read slot taken in the
edge before reaches the compare after the release, against a capture
register cleared by the reset.

Each mutant was made by hand in a copy of its RTL file and run in the
four-state simulator (``make test-bench4`` with ``BENCH4_RTL``), on the
bench before and after the change. The sign-off's draw mutates one
instance, so 103 was also made in one partition at a time. The results
are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Copy
     - Bench before
     - Bench after
   * - 103 in all four partitions
     - ``reset_channel`` and ``reset_data`` fail (the only runs tried)
     - ``reset_channel`` fails: matrix output 0 after idle lanes took
       139 cycles, where the least in the run is 132
   * - 103 in ``u_part1``, ``u_part2`` or ``u_part3`` alone
     - the eleven runs other than ``pass_after_pass`` pass
     - ``reset_channel`` fails at matrix output 5189, 5190 or 5191,
       which took 134, 137 or 133 cycles against 132
   * - 109
     - the eleven runs other than ``pass_after_pass`` pass
     - ``bist`` fails: FAIL of partition 0 (node 1 register 0) reads
       0000003f, want 00000000

The copy with all four partitions mutated, and the one with ``u_part0``
alone, fail at the first matrix after power-up, which goes to
``u_part0``, so the survivor of the draw, if it is the same change, lies
in another partition. On the unmutated RTL eleven runs pass and
``pass_after_pass`` reads open, in 44.6 s for the twelve on two threads.
``reset_channel`` grows from 10,699 to 11,705 cycles and ``bist`` from
46,710 to 52,086, and their existing figures are unchanged. The
sign-off's bench check (``--only bench -j 2``) gave the same two-state
result, with the runs at 46 s in all (``reset_channel`` 2.4 s, ``bist``
10.6 s):

::

   OPEN  bench        15 of 16 items passed, 191 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

The sign-off's mutant and coverage checks and the gate-level runs were
not run on the new bench.

A probe of the partition's checks in the same way was started after the
top's and stopped during its coverage check (which had passed, 3 of 3
items), to give the machine's memory to the release run; it was not run
again, so the partition's mutant figure on this RTL is not known.

18. Probe of both levels on the bench of commit 154f068
========================================================

After release run 3, the probe of section 17 was repeated on a copy of
commit c608b42 (the bench of commit 154f068) at both levels: both bench
lists leave out ``pass_after_pass`` and the pending list leaves out the
rows of the coverage and mutant checks. ``signoff run
signoff/alcyone_top.toml --only coverage,mutants -j 4`` ran from 14:25 to
14:38 UTC on 2026-12-24, and the partition's the same way from 14:28 to
14:37, side by side. The copy was not committed, and the probe is no
sign-off run.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines, branches
     - Mutants, all
     - Mutants, control logic
     - Survivors
   * - Top
     - 98.53%, 97.70%
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 2, 9, 13; 96, 99, 105, 106
   * - Partition
     - 98.14%, 96.96%
     - 27 of 30 (90%), 4 others proved equivalent
     - 20 of 20 (100%)
     - 12, 16, 25

At the top, 103 and 109, the two survivors of section 17, are now caught,
which raises the control figure from 14 to 16 of 20; the other seven
survivors are those of section 17. The partition's draw had not been
judged on this RTL before. Its survivors:

- 12 (``qrd_arith_pkg.sv`` line 75, a constant of the leading-zero count)
  is of the kind of 9 and 99 in section 17: an entry that the value ranges
  of section 8 never select.
- 16, bit 15 of the product of ``u_g_im`` in the row-scale unit stuck at
  0. By reasoning on ``qrd_row_scale.sv``, not by a run: the pivot is
  normalized so that its longer part has 15 bits, so the longer product
  has at least 29, and the output keeps ``raw >>> (L - 11)`` with at least
  18 bits shifted out; the clamp at the smallest exponent shifts further.
  Only the clamp at the largest exponent (``count_high``) could keep bit
  15, for a row scale that overflows with a quadrature part 2^5 below the
  in-phase part; the zero-energy branch gives a quadrature part of 0. No
  run reaches that clamp, and whether any input can is not settled.
- 25, ``amount == 0`` in ``round_right`` of lane 5's coefficient unit
  (``qrd_coef.sv`` line 40) stuck at 0. The shift is the sum of the
  record's mu and kappa exponent fields, so it is 0 only when both fields
  are 0; the mutant then gives a quadrature part of 0. The kappa field is
  0 for a zero pivot (mantissa 0, no visible change) and for a kappa
  clamped high (``qrd_boundary.sv``, record form of kappa). Whether a
  rotation of lane 5 can bring that clamp together with a mu field of 0
  was not settled; no run makes it, and no test was added.

These survivors have no better test yet and are listed as open.

19. Probe of both levels on commit 91b6792
==========================================

With the rotation of the tone striping (commit 50deeb3) ``pass_after_pass``
passes, so the bench lists and ``signoff/pending`` are whole again.
``signoff run signoff/alcyone_top.toml --only coverage,mutants -j 4`` and
the partition's the same way ran side by side on the tree of commit
91b6792 (the RTL and bench of 50deeb3), from 16:00 UTC on 2026-12-24
to 16:15 (top) and 16:11 (partition). This is a probe, not a sign-off run; the whole runs of release
run 4 judge the same checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Coverage
     - Mutants, all
     - Mutants, control logic
     - Survivors
   * - Top
     - PASS, 442 s
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 2, 9, 13; 96, 99, 106, 107
   * - Partition
     - PASS, 306 s
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 12, 16, 25

Both checks pass at both levels against the bars of 26 of 30 and 14 of
20. The draw of the top moved where ``qrd_in_port.sv``, ``qrd_merge.sv``
and ``alcyone_top.sv`` changed: ten of its mutants lie in those files, and
all ten are caught, among them the new vector unit select of the merge
order (20, by ``pass_after_pass``) and ``pair_ok`` inverted (103, by
``workload``). Number 105 is now a mutant of the merge's output register
and is caught. 107 (``qrd_boundary.sv`` line 796, the pivot's weight
exponent in boundary unit 0 of partition 1, ``|at[...]`` stuck at 1) is a
new survivor of the draw; it was not analysed and has no better test. The
other survivors are those of section 18, and the partition's draw and
survivors are unchanged, since its RTL is.

20. The self-test's flush wait counting up
==========================================

``wait_count <= wait_count + 1'b1`` in place of ``- 1'b1`` in the flush
step of ``qrd_bist_ctrl.sv`` (line 158) makes the flush last 10 cycles in
place of 8, so a self-test from an idle core counts 5,137 cycles where
interface section 6 gives 5,135. No sign-off draw has held it. The bench
held the count only to the march bounds of 5,120 to 5,220, and the spine
testbench to 5,120 to 5,300, so both passed it: ``make test-bench4
TOP=alcyone_top BENCH4_RUNS=bist`` on a copy of the RTL with the edit and
the bench of commit 4b5506e passed, reading 5,137, 5,175 and 5,137.

Commit 483d5f6 holds a self-test that starts on an idle core to 5,135
cycles exactly: the clean test of ``bist`` and both tests of the
integration sequence at the top, and the test of the spine testbench.
The edit is the runner's mutant ``bist_flush_count_up`` (55). ``python3
tb/run_mutants.py clean bist_flush_count_up`` on the RTL and bench of
483d5f6, at the top in Verilator, on 2026-12-26:

- with no mutant on, all twelve runs pass (34.8 s);
- with the mutant on, ``bist`` fails ("clean self-test from an idle core
  took 5137 cycles, want 5135") and the other eleven runs pass.

The spine testbench (``make -C tests/unit/spine TEST=all``) with
``RTL_DIR`` set to a copy of the RTL with the edit fails ("self-test from
an idle core took 5137 cycles, want 5135") and passes on the RTL.
