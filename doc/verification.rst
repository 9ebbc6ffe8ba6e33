================================
Alcyone-QRD verification plan
================================

The top level is verified by one self-checking testbench, ``alcyone_tb``,
which drives ``alcyone_top`` at its ports and compares every output beat,
data and sideband, with the beats that the reference models predict. The
testbench was written from the interface specification and not from the
RTL. The release cycles of the interface specification's section 7 and the
outcomes of its section 9, which the reset checks and the run
``overlaps`` follow, were read from the RTL and written into that
specification first. The same testbench serves the partition, whose instance
``dut.u_part0`` it exercises through the spine.

1. Structure
============

1.1 Models and vectors
----------------------

Two Python models give the expected results. The arithmetic model
(``model/qrd_arith.py``) computes ``R``, the column order code and the
384-bit record of one tone, and the rotated vector ``z`` of one receive
vector, bit for bit. The stream model (``model/qrd_stream.py``) applies the
rules of the input stream (interface specification, section 2.2) to a list
of accepted beats: the tone count, the channel set, the three discard rules
and the restart on a first beat. It returns the expected output beats in
order, each with the position of the input beat that produced it.

The generator ``tests/gen_cases.py`` builds the input sequence of every run,
passes it through both models, and writes three kinds of file into
``tests/cases/bench/``:

- ``beats.hex``, the table of distinct input beats (``in_first``,
  ``in_kind`` and 256 data bits),
- ``expect.hex``, the table of distinct expected output beats (24 sideband
  bits and 256 data bits),
- one script per run, which lists the run's input beats and expected beats
  as ranges of the two tables and marks the phase boundaries where the
  testbench acts (a reset, a self-test or a change of pacing).

A core reset or a self-test in the models is applied at a phase boundary.
The testbench decides from the ports when such an event took effect, so the
scripts carry the data and the testbench carries the timing.

1.2 Stimulus sets
-----------------

The channel matrices and receive vectors of the runs are listed below.
Every set is drawn from a fixed seed.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Set
     - Content
     - Used by
   * - A
     - 2,048 Rayleigh channels, i.i.d. CN(0, 0.25^2) of full scale,
       and two symbols of QPSK at amplitude 0.5 through ``H`` with noise
       at 0.01 of full scale
     - workload, reset_channel, reset_data, ring_reset,
       data_after_channel, channel_after_data, bist, stream_rules,
       overlaps, pass_after_pass
   * - B
     - As A with another seed
     - workload, backpressure, reset_channel, reset_data,
       data_after_channel, channel_after_data, bist, stream_rules,
       overlaps, pass_after_pass
   * - X
     - 48 defined matrices, each on four consecutive tones so that every
       partition takes it, then wide-range random matrices up to 2,048
       tones
     - extremes
   * - E
     - 32 matrices at the edges of the value ranges, each in four forms and
       on four consecutive tones, then wide-range random matrices up to
       2,048 tones
     - extremes

The defined matrices of set X are the following:

- the zero matrix,
- one zero column, in each of the four positions, beside the columns
  (0.5, 0, 0, 0), (0, 0.6, 0, 0) and (0, 0, 0.7, 0),
- a Rayleigh matrix with one zero column,
- three matrices with linearly dependent columns (repeated, scaled and
  rotated by 90 degrees),
- three matrices with one-LSB columns, one of them beside full-scale
  columns,
- three matrices of full-scale columns (all parts 32,767, all parts
  -32,768, and mixed signs),
- five matrices of full-scale orthogonal columns (Hadamard times
  (1 + j) in two signs, the 4-point DFT, and scaled identity and
  anti-identity), whose ``r_kk`` reach sqrt(8) x 32,767 input LSB,
- four matrices with equal column energies, which keep the lower column
  first,
- 24 matrices whose column energies give every column order code.

The receive vectors of the defined tones are full scale (every part
32,767, every part -32,768, or mixed signs), one LSB for the first one-LSB
matrix, and QPSK through ``H`` for the 24 order-code matrices.

The remaining tones of set X draw one of four kinds of matrix with equal
chance:

- Rayleigh columns, each scaled by its own power of two from 2^0 to 2^-12,
- a Rayleigh matrix at 0.4 of full scale in which one column is a complex
  multiple (parts up to 1.5) of another, plus noise of 2^-4 to 2^-14 of
  full scale,
- entries drawn uniformly over the full 16-bit range,
- a Rayleigh matrix at 0.5 to 0.8 of full scale, which saturates often.

Half of their receive vectors are QPSK through ``H`` at an amplitude of
0.5, 1 or 2, and the other half are drawn uniformly over the full range.

The matrices of set E are found by the generator with a hill climb on the
arithmetic model. Each climb starts from the best of 20 wide-range
matrices and takes 1,000 steps, each of which changes one entry or scales
one column and is kept when the figure does not fall. There are two climbs
for each of 16 figures: the largest lane part entering boundary unit 1, 2
and 3, the largest ``mu`` part of columns 0 to 2, ``kappa`` of each of the
six rotations and ``|g|`` of each row. Every matrix found is also sent
negated, conjugated and multiplied by j, which keep its magnitudes and
give both signs of every part. The rest of the set and the receive vectors
are drawn as for set X. The reach of both sets is compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Sets A, B and X
     - Set E
   * - Largest lane part into boundary units 1, 2 and 3
     - 65,530, 88,726, 135,520
     - 98,913, 137,079, 211,811
   * - Least leading-one count there
     - 5, 4, 3
     - 4, 3, 3
   * - Largest ``|mu|`` part of columns 0, 1 and 2
     - 1.78, 1.75, 2.31
     - 2.00, 2.16, 2.48
   * - Largest ``kappa`` of rotations 0 to 5
     - 1.00, 1.89, 2.55, 3.04, 3.25, 4.98
     - 1.00, 2.00, 3.19, 4.00, 5.14, 15.97
   * - Largest ``|g|`` of rows 0 to 3
     - 2.63, 2.16, 1.93, 1.39
     - 2.83, 2.60, 2.11, 2.00

Section 9 derives the bounds that these figures approach.

1.3 Ports and timing
--------------------

The testbench drives every input from time 0, with ``scan_en``,
``test_mode`` and ``scan_in`` held at 0 (``extremes`` raises
``scan_en`` for 64 cycles), and judges no output until the
core reset has been asserted for four cycles. ``clk`` runs at the period
given by ``+period_ns`` and ``ring_clk`` at 4 ns with an offset of 0.37 ns,
so the two clocks drift against each other. Inputs change on the falling
edge of their clock and outputs are sampled on the rising edge. A watchdog
ends a run after 80,000 core cycles.

The design's own assertions are held off from time 0 until 32 cycles into
the first core reset. From a random start state the reset pipeline
registers can read released at the first edges, before the reset has
passed the synchronizers, and an assertion whose ``disable iff`` follows
such a register then fails at 1 to 2 ns. Every one of twelve random seeds
did so at RTL, and the partition's gate-level run failed from seed 3.

Pacing is set per phase. At full rate ``in_valid`` is high whenever a beat
is left to send and ``out_ready`` is always high. Random pacing withholds
``in_valid`` in 25% of cycles and raises ``out_ready`` in 65%, both from a
seeded generator, so a run repeats exactly for one seed.

2. Checks
=========

The checks below apply in every run. A failed check prints the cycle, the
output position, the input beat that produced the expected result and
every field that differs, and ends the run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output values
     - Every output beat equals the next expected beat in all 256 data
       bits and all 24 sideband bits, including the spare bits 23:18.
   * - Output count
     - No output beat arrives beyond the expected ones, and all expected
       beats arrive, with no progress gap longer than 4,000 cycles.
   * - Output hold
     - A beat offered with ``out_ready`` low stays offered and unchanged
       until it is taken.
   * - Vector latency
     - A vector beat leaves at most 40 cycles after the acceptance of its
       input beat, where ``out_ready`` has been high since that acceptance.
   * - Core reset
     - From four cycles after ``rst_n`` falls until it rises, ``in_ready``
       and ``out_valid`` are 0. ``in_ready`` is first high exactly 13
       cycles after the release (interface specification, section 7.1),
       and where a beat is offered from before the release it is accepted
       in that cycle. Every result of a beat accepted more than 256 cycles
       before a core reset must have arrived when the reset is asserted.
   * - Known values
     - After the first reset ``in_ready`` is never unknown while a beat is
       offered, and ``out_valid`` is never unknown.
   * - Ring commands
     - A command comes back at ``ring_out`` exactly six ring cycles after
       it entered, with the read value in its data byte.
   * - Ring reset
     - From five ring cycles after ``ring_rst_n`` falls until it rises,
       ``ring_out`` is 0x00.
   * - Latency after idle
     - A word that is accepted with every earlier result delivered, and
       with no beat of its kind in the previous 256 cycles or since the
       last core reset, leaves at the least latency of its kind in the
       run. Only words with ``out_ready`` high since their acceptance
       count, and the latency of an ``R`` is taken from the second beat
       of its matrix.
   * - Vector latency spread
     - Over the vectors that count for the previous check, the latency
       spreads by at most two cycles (``VECTOR_GRID_WAIT``).
   * - Idle core
     - With no beat or credit in flight and no self-test, counted from 32
       cycles into the idle span: with ``gate_en`` set no macro clock
       edge arrives, with ``gate_en`` clear every macro gets one edge a
       cycle, and no macro sees ``ce_in`` high. ``workload`` checks 992
       cycles with the gates enabled, ``stream_rules`` 96 cycles with them
       disabled and 268 with them enabled again.

The drain rule is checked where one kind of beat follows the other at
once. The first beat of the new kind must be accepted no later than six
cycles after the last result of the old kind has left at ``out_``, which is
the depth of the partition output register, the merge and the output
register with a margin of three cycles. Order across the change is checked
by the output sequence itself, since every expected ``R`` of a pass
precedes its first expected vector.

The two latency checks follow from the arrival grid (datapath chapter,
Arrival grid). A partition starts matrices on a grid of 8 cycles and
vectors on a grid of 2, and the grid restarts with the first word after
the lanes have emptied. A word after idle lanes therefore never waits. A
vector waits at most one cycle in the spine, for its pair's grid or, when
it restarts an idle grid, for the opposite phase of the other pair's
grid, and one more behind a vector of the other pair that waits
(specification, section 6.4). The checks hold no
absolute latency, so that a change of the unit latencies does not touch
the testbench. Words accepted while results of the other kind are still
in flight, such as the first matrix after data, are excluded.

3. Runs
=======

The twelve runs are selected by ``+test=NAME``, because the sign-off
command's design check allows at most twelve. Each is listed with what it
does and the requirement or design-review finding that it covers. Several
runs hold more than one scenario. A later scenario starts once every beat
before it has been accepted and its results have left, 64 cycles later,
and its phases follow those of the scenario before, so the figures of the
first scenario are printed first and are the same as when it ran alone.
The phases of the former run ``value_ranges`` follow the pass and symbol
of set X in ``extremes``.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - Sequence and run-specific checks
     - Covers
   * - ``workload``
     - A 2,048-tone pass of set A at full rate, two full data symbols
       offered from the cycle after its last beat, a pass of set B offered
       from the cycle after the last data beat and a pass of set A offered
       from the cycle after the last beat of that pass, all at full rate,
       then a pass of set B whose input pauses four times close
       together, for 1, 6, 3 and 6 cycles before its beats 3,817, 3,823,
       3,824 and 3,839, and a pass of set A at full rate from the
       cycle after its last beat, then 1,024 idle cycles with the clocks
       running. The run prints the cycles of each pass and, as
       ``channel_pass_cycles``, the longest of the four passes at full
       rate (the paused pass is not one), and does not fail on them.
     - Throughput from idle, behind data, behind a pass and behind a
       paused pass, vector latency, idle and data activity for power
   * - ``backpressure``
     - Random pacing throughout. A pass of set B cut after 100 tones and
       half a matrix and restarted by a first beat, the full pass, and
       256 data beats. Midway ``out_ready`` is held low for 400 cycles,
       and ``in_ready`` must be low for at least 100 of them with a beat
       offered.
     - Back-pressure by credits, restart of a pass, interface section 4.3
   * - ``reset_channel``
     - Core reset after 601 beats of a pass (inside a matrix). The next
       pass is offered from before the release and reset again after 400
       beats. Then 80 beats without a first flag, which are discarded, a
       full pass and 128 data beats, cut by a third reset after 64 of
       them. The run ends with 64 tones of set B offered from before that
       release. Each first beat after a release must be accepted in the
       first cycle of ``in_ready``, and the first and last are the first
       beats of passes, so that a refused beat changes the output.
       A second scenario follows: a pass of set A at full rate, with a
       core reset asserted after 400 beats while the next beat stays
       offered. From the second ``clk`` edge after ``rst_n`` falls until
       the release, ``in_ready`` must be 0. A full pass of set A, offered
       from before the release, and 64 data beats follow. In a third
       scenario the idle core is reset, and tones 0 to 3 of set A follow
       one at a time, each behind a data beat without a first flag, which
       is discarded, and 256 cycles after the tone before. Every
       partition's first matrix after the reset thus arrives alone, 10,
       14, 19 or 23 partition clock edges after the release, and must take
       the least matrix latency of the run.
     - Core reset alone during a channel pass and during data, access in
       the first cycle after release, discard until first, DR-4, DR-5,
       no transfer into logic in reset (interface sections 2.3 and 7.1),
       the matrix grid of each partition after a reset
   * - ``reset_data``
     - A full pass of set A, then a core reset after 150 data beats. From
       the first cycle after release, 50 data beats that continue the
       symbol and 32 of a new symbol, all discarded. Then a full pass of
       set B and 128 data beats, cut by a second reset after 64 of them,
       and 64 tones of set A offered from before that release, whose first
       beat must be accepted in the first cycle of ``in_ready``. A second
       scenario follows with eight core reset pulses, of 20 ps and 400 ps
       in turn, each 10 ps after a falling edge of ``clk`` and before the
       next rising edge. Each cuts a pass of set A or B after 1,200 to
       1,207 beats, so that R beats are in flight at every cycle of the
       8-cycle result cadence, and the next pass must be taken at edge 13
       of the release. A full pass of set A and 64 data beats follow.
     - Core reset alone during data, access in the first cycle after
       release, DR-5, a reset pulse that spans no clock edge (interface
       section 7.1)
   * - ``ring_reset``
     - 1,200 tones at full rate while the ring checks the register reset
       values, read-only and unmapped registers and absent nodes, writes
       CTRL to 0x00, and then asserts a ring reset for ten ring cycles.
       Eight back-to-back reads follow, entering 1, 3, 5 and up to 15 ring
       cycles after the release. The first must be lost. The one that
       enters after three cycles, the first that the interface
       specification (section 7.2) lets every node serve, reads FAIL of
       node 1 with 0xff in its data byte and must return 0x00. The next
       reads STATUS (0x08) and the rest CTRL (0x02). Every ``R`` of the
       core traffic is checked.
     - Ring reset alone in mid-traffic, access in the first cycle after
       release at the spine's node and at the partition ``u_part0``
   * - ``data_after_channel``
     - A full pass of set B with 256 data beats offered from the cycle
       after the last channel beat. Drain margin and vector latency. Two
       scenarios follow. In the first, a full pass of set A, one channel
       beat without a first flag offered in the cycle after its last beat,
       and a full data symbol. The stray beat is discarded, and the first
       data beat must not be accepted before the last ``R`` of the pass
       has left. In the second, a full pass of set A, then after 32 idle
       cycles a symbol with a bubble of 1 cycle behind its first beat,
       after 32 more a symbol with a bubble of 3 cycles, and after 32 more
       a full pass, a channel beat without a first flag and a full symbol,
       all at full rate. Each symbol must be taken with at most two cycles
       without a beat (``SYMBOL_STALLS``), after its bubble where it has
       one.
     - DR-1, interface sections 2.2 and 2.3, the data rate at the start
       of a symbol and the opposite phases of the pairs' vector grids
       (specification, section 6.4)
   * - ``channel_after_data``
     - A full pass of set A and 128 data beats, then 600 tones of set B
       from the cycle after the last data beat, then 16 data beats that
       are discarded because that pass is incomplete. Drain margin at both
       changes. A second scenario follows from idle lanes: a full pass of
       set A, a full symbol and a full pass of set B, each from the cycle
       after the last beat before it. Each pass must end within 4,230
       cycles of the first offer of its first beat.
     - DR-1, channel pass target from idle and behind data
       (specification, section 6.3)
   * - ``extremes``
     - The full pass of set X and a full data symbol, which cover every
       defined and every wide-range matrix with its receive vector. Then
       the full pass of set E from the cycle after the last data beat,
       and a full data symbol offered once the last ``R`` has left, over
       which the macros must be enabled at exactly three clock edges per
       tone (one read of the record's three slices). Then 512 data beats
       of a new symbol, and after 256 of them ``scan_en`` is held high
       for 64 cycles with the core not judged, in which no macro may see
       ``ce_in`` high. Both resets follow for 40 cycles, as at power-up,
       and the first 64 tones of set E are checked.
     - DR-2, DR-3, SR-1, order code, sideband, saturation and
       normalization, factor ranges, bank select of the reads, SR-3
   * - ``bist``
     - Four scenarios. First, a full pass of set A and 64 data beats,
       then a self-test over the ring with the input idle. ``bist_done`` must rise, ``bist_busy``
       must be seen, the count must read 5,135 (section 6 of the interface
       gives ``5,134 + D``, and the drain ``D`` of an idle core is 1 cycle)
       and every FAIL register must read 0. Then 64 data
       beats are discarded, and a full pass of set B and 64 data beats are
       checked. Second, a full pass of set A and 512 data beats. After 200 of them a
       self-test is requested with ``in_valid`` held high. When
       ``in_ready`` has been low for 16 cycles, read data bit 77 of the
       macro in bank 1, slice 1 of partition 0 is held at 1, and every
       vector accepted before then must still leave. No beat may be
       accepted while ``bist_busy`` reads 1. Only bit 4 of the FAIL
       register of node 1 may be set. A second self-test is then started
       and cut by a core reset after 600 cycles, with ``bist_start`` left
       at 1. Over 40 status reads ``bist_busy`` and ``bist_done`` must stay
       0, every FAIL register must read 0, and 400 tones of set B are
       checked. Third, a full pass of set A and 64 data beats, then steps 1
       to 6 of the integration guide's self-test sequence twice with no
       core reset between, every ring command in the ring cycle after the
       one before and no poll of ``bist_busy``. In the second test read
       data bit 117 of bank 0, slice 1 in ``u_part3`` is stuck at 1. Every
       STATUS read after a start write must read 0x0A or 0x09, the first
       test must read no FAIL flag, and the second must read FAIL 0x02 at
       node 3 only. Both start on an idle core, and each count must read
       5,135. A pass of set B
       and 64 data beats follow with the fault removed. Fourth, a
       self-test is started and cut 4,970 cycles after the start write,
       in the last march element of the second background, where every
       operation is a read of a nonzero word, by a 20 ps reset pulse that
       spans no ``clk`` edge. With ``bist_start`` left at 1, ``bist_busy``
       and ``bist_done`` must read 0, every FAIL register must read 0,
       and 64 tones of set B are checked.
     - Memory self-test, SR-2, self-test with a fault in mid-traffic,
       core reset and reset pulse in a self-test, integration guide
       section 6.2, STATUS values of interface section 5.2
   * - ``stream_rules``
     - 32 data beats before any pass (discarded), a full pass with a data
       beat inside a matrix and another between matrices, 40 data beats,
       a channel beat, 24 more data beats and a symbol restarted after 48.
       Then 64 data beats with ``gate_en`` at 0, and 64 after it returns
       to 1 and 300 idle cycles. Then 256 data beats one at a time with 0
       to 11 idle cycles after each, and a new pass of set B cut after 256
       tones, sent one tone at a time with 8 to 47 idle cycles after each,
       so that each partition takes a matrix 40 to 200 cycles after the
       last at every phase of its grid and its clock gate closes between
       some of them. A second scenario follows: a full pass of set A, then
       17 patterns, each after 32 idle cycles: a symbol of 1, 2 or 11
       beats, a gap of 0 to 4 or 28 to 33 idle cycles, and three symbols
       of 1, 1 and 6 beats opened on consecutive cycles, whose first beats
       go to the south pair. Every vector must leave within 40 cycles, and
       the run prints the worst latency of each pattern.
     - Interface section 2.2, ``gate_en`` (section 5.2), arrival grid,
       vector latency with restarted symbols (interface sections 2.2 and
       3.3), the spine's copy of the data grid
   * - ``overlaps``
     - A full pass of set B with ``out_ready`` low from 16 beats before its
       end until 200 cycles after it, during which no data beat may be
       accepted. 256 data beats, with ``out_ready`` low from 4 beats
       before their end for 200 cycles, and the full pass of set A from
       the cycle after the last data beat, which must be accepted at once
       while vector words wait. A data beat without a first flag after
       300 tones of that pass. After 600 tones a self-test is requested
       at full rate. While it runs, CTRL is written to 0x01 and read back,
       STATUS and FAIL of node 1 are written, a ring reset is asserted for
       ten ring cycles, STATUS must still show the test busy, and CTRL is
       written to 0x03. After ``bist_done`` eight STATUS reads must show
       no second test. After 1,400 tones ``out_ready`` is held low until
       ``in_ready`` has been low for 16 cycles with a beat offered, a
       second self-test is requested, and ``out_ready`` returns 200
       cycles after the test reads busy. During each test the cycle
       counts must read the previous test's count and no beat may be
       accepted, and each count must lie within the bounds of the drain
       (section 4). The pass then ends, and 32 data beats after it are
       discarded, because the pass was cut by a self-test.
     - Interface section 9: the requests that meet a self-test, a ring
       reset in a self-test, data against a pass that rewrites its
       records, and back-pressure across both pass changes
   * - ``pass_after_pass``
     - Full passes of sets A and B back to back, 64 data beats of set B,
       then a pass of set A cut after 1,002 beats (a whole matrix) and
       restarted at full rate by a pass of set B, 64 data beats, and the
       same with a cut after 1,001 beats (a half 0). The pass limit of
       ``channel_after_data`` holds for the first two passes and both
       restarted ones. The run prints the cycles from the last beat of
       the first pass to the first beat of the second. Then three pairs
       of a pass of set A and a full-rate pass of set B behind it: the
       pass of set A pauses for one cycle before the half 0 of tone
       1,712, holds a data beat without ``in_first`` before tone 1,000,
       or pauses for three cycles before the half 1 of tone 1,712. The
       pass limit holds for each pass of set B. Then a pass of set A that
       pauses for 1 cycle before its beat 3,681 and for 2 before its beat
       3,686, with a full-rate pass of set B behind it, and from idle a
       pass of set A that pauses for 1, 6, 3 and 6 cycles before its
       beats 3,817, 3,823, 3,824 and 3,839, with a full-rate pass of set
       B behind it and one of set A behind that. The pass limit holds for
       each of the three full-rate passes. Last, from idle, a pass of set
       A cut after its first matrix and restarted at full rate by a pass
       of set B, which starts in partition 1, and 64 data beats of set B
       behind it, whose pairs of partitions are 1 and 2, and 3 and 0.
     - Channel pass target behind a pass, behind a restart at full rate
       and behind a pass whose input paused once or several times close
       together, and data behind a pass with an odd rotation
       (specification, sections 2.1 and 6.3)

4. Figures
==========

The runs print the figures below as ``FIGURE NAME VALUE`` lines. Cycles are
core cycles counted at the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 28 47 12 13

   * - Figure
     - Definition
     - Limit
     - Runs
   * - ``channel_pass_cycles``
     - From the first cycle in which the first channel beat of a
       2,048-tone pass is offered to the transfer of its last ``R`` beat,
       the longest of the passes from idle, behind data and behind a pass.
       The sign-off goal holds it to the limit.
     - 4,230
     - workload
   * - ``vector_latency_cycles``
     - Worst acceptance-to-output time of a vector beat with ``out_ready``
       high throughout
     - 40
     - all with data
   * - ``bist_cycles``
     - The count read from BIST_CYCLES_HI and BIST_CYCLES_LO after each
       self-test of ``bist``, and again the count of its clean test at
       the end of the run, because the sign-off command keeps the last
       value of a figure in a run
     - 5,120 to 5,220; exactly 5,135 for a test that starts on an idle
       core
     - bist
   * - ``idle_start_ns``, ``idle_end_ns``
     - Window of 1,024 cycles with the clocks running and no tones, 64
       cycles after the last output
     -
     - workload
   * - ``data_start_ns``, ``data_end_ns``
     - Window from the 64th data beat to the last data beat of two
       symbols at full rate
     -
     - workload
   * - ``data_beats_per_cycle``
     - Data beats accepted per cycle over the two symbols
     -
     - workload
   * - ``channel_latency_cycles``
     - Worst time from the second beat of a matrix to its ``R`` beat, with
       ``out_ready`` high throughout
     -
     - all with a pass
   * - ``drain_gap_cycles``
     - Cycles between the last beat of one kind and the first of the next
     -
     - data_after_channel, channel_after_data
   * - ``reset_release_cycles``
     - Cycles from the release of ``rst_n`` to ``in_ready`` high
     - exactly 13
     - all
   * - ``ring_release_cycles``
     - Ring cycles from the release of ``ring_rst_n`` to the entry of the
       first command that works
     - exactly 3
     - ring_reset
   * - ``overlap_bist_cycles``
     - The count read after each self-test of ``overlaps``. It must be at
       least 5,135, at most 5,134 plus the cycles from the request to the
       last output of the beats accepted before it, and under
       back-pressure at least 5,134 plus the cycles from the request to
       the return of ``out_ready``, less 24 for the ring write and the
       synchronizer
     -
     - overlaps
   * - ``backpressure_stall_cycles``
     - Cycles with a beat offered and ``in_ready`` low while ``out_ready``
       is held low
     - at least 100
     - backpressure

5. Model tests
==============

``tests/test_stream.py`` tests the stream model with a stand-in arithmetic
whose results name their tone. It covers the beat and sideband layout, a
full pass, data after a full and after a short pass, the restart of a pass
and of a symbol, beats of the wrong kind, a beat beyond the end of a pass,
both resets and the end of a self-test. One test holds a deliberately
wrong expectation (data after a short pass) and is marked as a strict
expected failure, so it fails the suite if the model ever satisfies it.

6. Running
==========

The vectors are rebuilt with ``python3 tests/gen_cases.py`` and the model
tests run with ``python3 -m pytest tests/test_stream.py``. The testbench is
built from the project's root with ``verilator --binary --timing
--timescale 1ns/1ps``, the RTL of ``alcyone_top``, the ASAP7 cell models of
the clock gate and collar, ``tb/models/qrd_fault_pkg.sv``,
``tb/models/fakeram_256x128.sv`` and ``tb/alcyone_tb.sv``, and each run
is started as ``obj_dir/Valcyone_tb +test=NAME +period_ns=0.851``. The
four-state simulator named in ``tools/README.rst`` runs the same files.

7. Interpretations
==================

The interface specification leaves four points open that the testbench
must decide. They are listed below with the rule that the testbench and the
stream model apply.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Rule applied
   * - A beat of the wrong kind inside a pass or symbol (section 2.2)
     - It is discarded and takes no place in the tone count, because a
       channel pass consists of channel beats only.
   * - Self-test count (section 6)
     - March C- over two backgrounds needs 5,120 operations at one a
       cycle. Where the start finds an idle core or a data symbol, the
       drain, the start synchronizer and the broadcast pipeline may add
       at most 100 cycles to the count, well inside the required 10,000.
       A start on an idle core drains in 1 cycle, so its count is held to
       5,135 exactly: the clean test of ``bist`` and both tests of the
       integration sequence.
       The starts of ``overlaps`` wait for matrices and for the detector,
       and are held to the bounds of the drain given with the figure
       ``overlap_bist_cycles``.
   * - Fail flags after a core reset (sections 6 and 7)
     - A core reset clears the self-test state, so every FAIL register
       reads 0 after it until the next self-test.
   * - Withdrawing an offered beat
     - During a core reset the testbench lowers ``in_valid`` and offers
       the first beat of the next phase before the release, because the
       stream rule that an offered beat stays until taken cannot hold
       across a reset of the receiver.

8. Results
==========

The results below name the runs as they stood when each was made. The
runs ``bist_clean`` and ``bist_fault`` are now the first two scenarios of
``bist`` (section 3), and the runs of section 10.5 are given for the
folded bench as well.

The eleven runs were built and run by the sign-off bench step at the top
level (``+period_ns=0.851``) on the RTL at the time of writing, and every
run ended with ``BENCH PASS``. The runs took 26 s together in Verilator.
The twelfth run, ``value_ranges``, was added later and run by the same
step at both levels, where all twelve runs passed (the mutant run record,
section 12).

The twelve runs were built and run by the sign-off command's bench check
on the bench of commit ef12442 (``signoff run signoff/alcyone_part.toml
--only design,bench``, which runs the top-level testbench with the
partition's RTL in all four copies, ``+period_ns=0.851``), and every run
ended with ``BENCH PASS``. The runs took 32 s together in Verilator. The
same check at the top on the bench of commit 2e87485 passed as well, in
45 s on a machine shared with other jobs, where the command asks for 40 s.
The gate-level runs of both levels are reported in runs/bench_gates_1.rst.

Once both had been added the bench held thirteen runs, and ``value_ranges``
was folded into ``extremes`` (section 3). The row of ``extremes`` below is
taken from the folded bench, built as tb/run_mutants.py builds it and run
at the top on the RTL in Verilator (``+period_ns=0.851``). There all twelve
runs passed, in 32.1 s together, where the thirteen runs before the fold
took 32.3 s in the same build on the same shared machine. Its output count
includes the outputs lost in the scan hold, which are not judged. The other
rows are those of the command's bench check. The cycles, output beats and
main figures of each run are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Run
     - Cycles
     - Outputs
     - Figures
   * - workload
     - 7,554
     - 4,096
     - channel_pass_cycles 4,227, vector_latency_cycles 38,
       data_beats_per_cycle 1.000, channel_latency_cycles 132
   * - backpressure
     - 7,049
     - 2,404
     - backpressure_stall_cycles 241
   * - reset_channel
     - 5,875
     - 2,776
     - reset_release_cycles 13 after each of four releases,
       vector_latency_cycles 38
   * - reset_data
     - 9,224
     - 4,588
     - reset_release_cycles 13 after each of three releases,
       vector_latency_cycles 38
   * - ring_reset
     - 2,684
     - 1,200
     - ring_release_cycles 3
   * - data_after_channel
     - 4,674
     - 2,304
     - drain_gap_cycles 133, vector_latency_cycles 38
   * - channel_after_data
     - 5,276
     - 2,476
     - drain_gap_cycles 133 and 1, vector_latency_cycles 38,
       channel_latency_cycles 168
   * - extremes
     - 11,427
     - 6,720
     - vector_latency_cycles 38, channel_latency_cycles 168 (the first
       matrix of set E, held in the spine behind the data of set X),
       reset_release_cycles 13 (twice)
   * - bist_clean
     - 14,436
     - 4,224
     - bist_cycles 5,135
   * - bist_fault
     - 13,012
     - 2,760
     - bist_cycles 5,173 (the drain is counted)
   * - stream_rules
     - 14,481
     - 2,800
     - vector_latency_cycles 39, channel_latency_cycles 139
   * - overlaps
     - 20,254
     - 4,352
     - overlap_bist_cycles 5,273 in mid-pass (bounds 5,135 to 5,291) and
       5,687 under back-pressure (bounds 5,540 to 5,705),
       vector_latency_cycles 38, channel_latency_cycles 139

In ``overlaps`` the first data beat after the pass with ``out_ready`` held
low was accepted 256 cycles after the last channel beat, 56 cycles after
``out_ready`` returned, and the first channel beat after the data symbol
was accepted in the cycle after the last data beat, with vector words
still waiting. The self-test in mid-pass started after 5,572 beats had
been accepted, and the one under back-pressure after 7,244.

In these runs the channel pass from idle took 4,227 cycles, inside the
limit of 4,230, with a latency of 132 cycles from the second beat of a
matrix to its ``R`` beat, and the first data beat after a pass was held
until the last ``R`` had left (133 cycles). The output order was correct
at every change of kind. Section 10.5 gives the runs in the four-state
simulator, before and after the bench was folded into twelve runs.

Before the latency checks and the sparse and wide-range stimulus were
added, the runs were also made in Verilator from all-ones and from random
register states (two seeds), with the RTL's assertions switched off, and
all passed. Since the assertions are disabled while their reset is
asserted or unknown (section 10), every run in the four-state simulator
ends with ``BENCH PASS``, exit status 0 and no failed assertion.

The sign-off command's gate-level runs of the partition (runs/
signoff_part_1.rst) found two faults of the bench, not of the design: the
fault of ``bist_fault`` was matched by the macro's full instance path,
which the flattened netlist renames, so no fault was injected, and the
resets were held low from time zero, so the asynchronous set of the
spine's reset synchronizer saw no edge and one random start state failed
an assertion 1 ns into the run. The fault is now matched by the partition
instance and the macro's own names, and both resets fall at the bench's
first step.

The top's whole run 3 (runs/signoff_top_3.rst) found the same fault of the
bench at the top: the command's flattened top netlist names the partition
instance ``u_u_part0``, so the prefix ``alcyone_tb.dut.u_part0.`` matched
no macro and ``bist_fault`` read no failure on either netlist. The bench now
matches the partition instance by its whole name or by its end after an
underscore. The simulator model that run built, rebuilt with the mended
bench, passes ``bist_fault`` from seed 1; with the old bench the same run
fails as in the sign-off run. The partition's
gate-level runs with the assertion hold of section 1.3 and this matching
are in runs/signoff_part_3.rst. The top's whole run 4
(runs/signoff_top_4.rst), with the mended bench, passed all 22 gate-level
items, ``bist_fault`` on both netlists from every start state included.

The top's whole run 7 (runs/signoff_top_7.rst) found a third fault of the
bench, in the scan hold of ``extremes``. On the routed top netlist the
spine's chains shift while ``scan_en`` is high, and the partitions, which
that check simulates as RTL, see shifted values on their ports; the
partition's assertion ``vector_interval`` failed there from every start
state. The design is not at fault: no functional rule holds while the
chains shift, and the bench already discards the core's state after the
hold. The bench now turns the RTL's concurrent assertions off for the hold
and on again after both resets have been held for 40 cycles. The
simulator model of that run, rebuilt with the mended bench, passes
``extremes`` from seeds 1 and 2 on the routed top netlist, with 0 of 972
macro clock edges enabled during the hold.

9. Mutants that no test reaches
===============================

The sign-off mutant check draws single faults in the RTL and requires
the runs to catch them, and the mutant run record gives the counts. The
mutants below survived, and each changes no data output under any input,
or none that a two-state simulation can show. They are listed with the
reason. Three of them change the macro clocks or enables of an idle core,
and the idle-core check of section 2 now catches them. The read count of
``extremes`` (formerly in ``value_ranges``) catches a fourth. Two more
do change an output after a core reset, and scenarios of
``reset_channel`` and ``bist`` now catch them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason
   * - Reset value of ``bist_clear_q`` in a partition inverted
     - The fail flags have the same reset, and the compare pipeline
       ``check`` is cleared by it too, so a clear in the first cycle after
       the release meets flags that are already 0.
   * - Collar enable of a macro stuck at 1 (now caught)
     - The macro then reads in idle cycles. Its read data are gated by the
       bank flags, and the capture register is taken by the delay lines
       only in the cycle after a real read, so no output sees the extra
       reads. The idle-core check of section 2 counts the enabled macro
       edges and catches it.
   * - Bank match of a macro's read enable stuck at 1 (now caught)
     - As for the collar enable: the macro also reads on reads of the
       other bank, whose data and capture are not selected. The read
       count of ``extremes`` finds 7,168 enabled edges in the symbol
       instead of 6,144.
   * - Root clock-gate override of a partition stuck at 1 or inverted
       (now caught)
     - The enable registers reset to 1 and the busy flags of the input
       port reset to 1, so every gate is open for the whole core reset,
       and the partition's reset register has taken the release two edges
       before an idle gate closes. No data output shows it. The idle-core
       check sees the partition's macro clocks run with ``gate_en`` set.
   * - ``gate_en`` synchronizer stage inverted (now caught) or with
       another reset value
     - ``gate_en`` only allows a gate to close while its partition is idle,
       and every result is identical with the gates open, so no data
       output shows it. The idle-core check sees the gates closed or open
       against the setting of ``gate_en``.
   * - Reset value of a ring node's register address
     - The address is loaded by every command byte before a read or write
       uses it.
   * - Stage enable of the fail-flag synchronizer stuck at 1
     - The first stage is cleared by the ring reset, so the second is 0
       one cycle into the reset, and ``ring_out`` is 0 throughout it.
   * - Bit 5 of the matrix start-grid age inverted (now caught)
     - After a matrix start the count reaches its limit at the same edge
       as before. The reset value of 128 reads as 160, however, so after
       a core reset the count runs for 32 partition clock edges before it
       holds, and a matrix arriving off its grid in that span waits, where
       the true count lets it start at once. The clock gate keeps that
       span open until the partition's first matrix. The third scenario
       of ``reset_channel`` makes every partition's first matrix after a
       reset arrive alone in that span.
   * - Reset of the self-test compare pipeline ``check`` lost (now
       caught)
     - A reset pulse that spans no ``clk`` edge holds a partition's reset
       register for two edges only. A read slot taken in the edge before
       then reaches the compare in the first edge after the release,
       against a capture register that the reset has cleared, and sets
       the fail flags. The fourth scenario of ``bist`` places such a pulse
       in the reads of a self-test.
   * - Bit 4 of the lower saturation limit of ``coef1`` inverted
     - With a 14-bit mantissa shifted up by five, the negated value is a
       multiple of 32 when the shift amount is 0 and at least -131,056
       when it is 1 or more, so no value lies between the true and the
       changed limit.

   * - Select or condition of a boundary unit that loads a register in
       more cycles, or skips a load that a later one overwrites (target
       select of units 0 and 2, energy base of unit 1, pivot weight of
       unit 0)
     - Each register is read only in the cycle after one of its own
       loads: the target select at the issue cycles 10 to 12 after the
       prefix decisions of cycles 9 to 11, the energy base at cycles 5 to
       7 after the loads of cycles 4 to 6, and the pivot weight at stage
       3 of rotations 1 and 2 and at the gather cycle, after the loads at
       stage 3 of rotations 0, 1 and 2. Jobs are at least 8 cycles apart,
       so another job's marks do not change this.

The datapath survivors of the last draws lie outside the value ranges
that the arithmetic allows, so no input reaches them. The bounds follow
from the square-root-free rotation, in which a row's lane values times the
square root of its weight keep the column's energy. ``tests/test_ranges.py``
checks the bounds below on the model over 353 matrices (wide-range and
Rayleigh matrices, the defined matrices of set X and five climbs made as for set
E), in which the weighted energy of the rows left never exceeds the
column's input energy by more than 0.015%.

- Lane values. A column's input energy is at most 8 x 2^30, so a lane
  part weighted by ``d`` is below 2^16.5 / sqrt(d). A row's weight falls
  to no less than half in each column, because the prefix sum at most
  doubles with a row that does not exchange, and an exchanged row keeps
  more than half of the old pivot weight (exactly half where a row's
  energy equals the prefix before it). A part entering boundary unit 1, 2
  or 3 is therefore at most 2^17, 2^17.5 or 2^18, so its leading-one count
  is at least 3, 3 or 2, and it was 4, 3 and 3 at least in every matrix
  tried. Counts 2 and 1 of unit 1, which the last draws changed, need parts
  of 2^18 or more and are never formed. Set E reaches counts 4, 3 and 3.
- Prefix sums. The row with the largest exponent enters the sum
  unshifted, with its mantissa of 2^15 or more moved up by two bits, so a
  nonzero sum is at least 2^17 and its leading-one count is 0, 1 or 2.
- Shift of ``coef2``. The shift is the sum of the ``mu`` and ``kappa``
  exponents. A ``kappa`` exponent of 0 with a nonzero mantissa needs
  ``kappa`` of 64 or more, and a ``mu`` exponent of 0 needs a ``mu`` part
  of 8 or more. Within a rotation ``kappa |mu|^2`` is below 1 (it is
  ``d_q |b|^2 / S`` without an exchange and the ratio of two prefix sums
  with one). Columns 0 and 1 share the ``mu`` exponent over several
  rotations, but there ``kappa`` is below 16, the largest ratio of their
  weights times the growth of the prefix. A zero shift with a nonzero
  product is never formed. The least shift reached is 8 in sets A, B and
  X and 7 in set E.
- Product bit 15 of ``g``. The longer part of the product is at least
  2^29, since the pivot's top 16 bits are normalized and the scale
  mantissa is 2^15 or more, so the rounding bit is bit 19 or above, and
  clearing a set bit below the rounding bit never changes the result.
  Only a shift held at its least value of 7 with ``|g|`` of 64 or more
  would round at bit 16 or below, while ``|g|`` is the square root of the
  row's weight and stays below 16.

Each of these mutants was also made by hand in a copy of the RTL and run
against all twelve runs, and each survived. The neighbouring counts that
set E reaches (4 of unit 1 and 3 of unit 2) are caught only by the
phases of set E, now in ``extremes``.

10. Four-state reset simulation
===============================

The reset testbench ``tests/reset/reset_tb.sv`` holds one ``alcyone_top``
and one separate ``alcyone_part``, both with the behavioural model of the
256x128 macro. It runs in the four-state simulator named in
``tools/README.rst``, in which every register, every macro word and every
input that the testbench has not yet driven starts unknown. ``make
test-reset`` builds and runs it in about 3 s.

10.1 Sequence
-------------

Both core resets and both ring resets are asserted from time 0, with
``clk`` at 851 ps and ``ring_clk`` at 4 ns. Every other input stays
unknown for the first four core cycles and then takes its idle value:
``in_valid``, ``in_kind``, ``in_first``, the self-test inputs, ``scan_en``,
``test_mode`` and ``scan_in`` at 0, ``out_ready`` at 1 and ``ring_in`` at
0x00. The partition's ``ring_id`` is 1. ``in_data`` at both levels is never
driven, because no valid is raised. The core resets are released after
28 core cycles and the ring resets after six ring cycles.

From the release the control outputs are sampled on every falling edge of
their clock, for 600 core cycles. Six ring cycles after the ring release
the testbench reads the registers listed below over each ring.

10.2 Checks
-----------

The outputs and registers checked are listed below. Every sample of an
output must be 0 or 1 in every bit.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Output or register
     - Rule after release
   * - Top
     - ``in_ready``
     - Known, and high within 32 cycles
   * - Top
     - ``out_valid``
     - Known and 0, since no beat has been offered
   * - Top
     - ``out_side`` 23:0 (tone, kind, order, first, spare)
     - Known
   * - Top
     - ``ring_out`` 7:0
     - Known
   * - Top
     - STATUS (node 0, register 1)
     - Reads 0x08 (``core_ready`` set, ``bist_done`` and ``bist_busy`` clear)
   * - Top
     - BIST_CYCLES_LO and BIST_CYCLES_HI (node 0, registers 2 and 3)
     - Read 0x00
   * - Top
     - FAIL of nodes 1 to 4
     - Reads 0x00
   * - Partition
     - ``out_valid``
     - Known and 0
   * - Partition
     - ``out_kind``, ``out_tone`` 10:0, ``out_order`` 4:0
     - Known
   * - Partition
     - ``ring_out`` 7:0
     - Known
   * - Partition
     - FAIL (node 1, register 0)
     - Reads 0x00

``out_data`` carries no meaning while ``out_valid`` is low and is not
checked. ``scan_out`` is tied low in the RTL until the chains are stitched.
The top level has no self-test status port, so that status is read over
the ring. A read whose command does not come back, or whose data byte is
unknown, fails.

The run fails on any unknown sample or wrong register value, and also on a
failed RTL assertion or an error report of the simulator, so the make
target exits nonzero in each case. The concurrent assertions of the RTL
are disabled while their reset is 1 or unknown (``disable iff (rst !==
1'b0)``). Before that change, 120 of them failed in the partitions of the
top at 0.426 ns and 1.278 ns, the first two core edges, while the
partition reset registers were still unknown. With the change, each of the
eleven runs of the top-level testbench ends with ``BENCH PASS`` in the
four-state simulator as well, with exit status 0 and no failed assertion.

10.3 Results
------------

The runs below were made on the RTL of commit 6226a4f, with changed
copies in the build folder standing in for the files of the same name
(``RESET_REPLACE``). No change was applied to ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 36 12 52

   * - RTL
     - Result
     - Outputs found unknown
   * - As committed
     - Fail
     - Partition ``out_kind``, ``out_tone`` and ``out_order``, and top
       ``out_side`` bit 11 (kind), in all 600 samples. 2,400 errors, no
       failed assertion.
   * - With the sideband bits of the partition output register and the
       merge's ``unit_is_vector`` register reset
     - Pass
     - None. ``in_ready`` rose 11 cycles after release, and every register
       read gave its expected value.
   * - As the previous row, with the reset of the output queue's ``count``
       removed
     - Fail
     - Partition ``out_valid`` in 597 samples, with 4,728 failed
       assertions in the merge and the input port of the spine

The output register of the partition queue has no reset, so kind, tone
and order stay unknown until the first result. At the top, sideband bit 11
comes from ``unit_is_vector`` in the merge, which loads only when a unit is
taken. Both registers need a reset to meet the requirement that no control
output is unknown after reset, and until then this check fails.

The third row is the check's own failing input. The copy is made from
``tests/reset/count_reset_removed.patch``, which applies with or without
the sideband change, and is run as follows.

.. code-block:: sh

   mkdir -p build/reset/broken
   cp rtl/qrd_out_queue.sv build/reset/broken/
   patch build/reset/broken/qrd_out_queue.sv tests/reset/count_reset_removed.patch
   make test-reset RESET_DIR=build/reset/broken \
       RESET_REPLACE=build/reset/broken/qrd_out_queue.sv

Without its reset the queue count stays unknown, and so do the queue's
empty flag and ``out_valid``. The simulator exited with status 1 and the
make target with status 2. On the committed RTL alone the same copy gives
2,997 errors, the unknown sideband of the first row included.

The testbench also builds in Verilator (``--binary --timing`` with
``--output-groups 4 --output-split-cfuncs 1000``, 244 s on two threads)
and ends there with ``RESET PASS`` on the committed RTL. Verilator is
two-state, so that run shows no unknown value and only the register reads
and the ``in_ready`` and ``out_valid`` rules are tested by it.

10.4 Gate-level runs from set start states
------------------------------------------

``make test-reset-gate`` runs the reset sequence on the hand-off netlists
of both levels, the top with its four partitions and the partition alone,
with the kit's cell models (50 ps clock to output) and the macro model.
Every flop and latch starts at 1 (``ones``), at 0 (``zeros``) or from a
random draw of seed 1175 (``random``), while the macro contents and data
inputs stay unknown. The kit's flops store their inverted output, so the
``ones`` start shows ``in_ready`` and ``out_valid`` at 1 and ``ring_out``
at 0xff before the first edge. ``scan_en``, ``test_mode`` and both clocks
are low from time zero, and the run fails if any output is unknown just
before the first edge. On top of the checks of section 10.2, the
``out_valid`` and known-value rules are also applied to the four
partitions inside the top, because a partition that misses the core
reset shows only there.

The three starts passed on the netlists of partition routing run 13 and
top routing run 11, each with 0 errors in 600 cycles and ``in_ready``
rising 11 cycles after release, in 34 s and 1.9 GB together. Seeds 7 and
424242 passed as well. Two copies of the top netlist were made to fail it:
with the enable of one root clock gate tied low, a ring read gave 0x3f
and partition 1's ``out_valid`` stayed high (601 errors); with one
partition's reset pin tied low, that partition's ``out_valid`` was high
with no input since reset.

The simulator's two-state option did not serve here: on the hand-off
netlists it printed nothing in 30 minutes, so the start states are set
through the flops' initial values instead. With a random start in
Verilator (``+verilator+rand+reset+2``) the RTL assertion
``coefficients_apart`` of the lane array fails 1 ns into the run, because
its ``disable iff`` does not hold it off while a reset register starts at
0. That assertion is a weakness of the checks, not of the design, and is
left open.

10.5 Every bench run in the four-state simulator
------------------------------------------------

``make test-bench4`` runs each of the twelve runs of the top's testbench
(the ``plusargs`` of ``designs/alcyone_top.json``) in the four-state
simulator from X, with the RTL of both levels and the kit's models of the
clock gate and collar cells. A run passes when its last line is ``BENCH
PASS`` with no ``BENCH FAIL``, no failed assertion and exit status 0; the
target runs them all and fails if any failed. It is part of the CI's
unit stage.

On the RTL of commit c374f64 (the folded ``extremes`` run included) all
twelve runs passed, in 117 s together on two threads; ``extremes`` took
14 s and reported 11,427 cycles, the same figures as the two-state runs.
As its failing input, a copy of ``qrd_out_queue.sv`` with bit 0 of the
output body inverted was given through ``BENCH4_RTL``; ``workload`` and
``extremes`` both failed with ``output beat 0 differs from the model in 1
values`` at cycle 222, and the target exited with status 2.

On the RTL of commit 8e8fbe7 (the RTL and bench of ea4440c) nineteen of
the twenty runs of that bench passed in 71 s together on two threads each,
and ``pass_after_pass`` read open. The bench was then folded into the
twelve runs of section 3 with the same RTL. There eleven runs passed in
47 s together on two threads each, and ``pass_after_pass`` read open. The
main figures of each run are listed below. ``reset_release_cycles`` was
13 at each of the 28 releases of the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Run
     - Result
     - Figures
   * - workload
     - pass
     - Passes of 4,227 cycles from idle and behind data and of 4,235
       behind a pass, ``channel_pass_cycles`` 4,235,
       ``vector_latency_cycles`` 38, ``channel_latency_cycles`` 138,
       ``data_beats_per_cycle`` 1.000
   * - reset_channel
     - pass
     - 10,699 cycles, four core resets, the last entered with a beat on
       offer
   * - reset_data
     - pass
     - 23,342 cycles, two core resets and eight reset pulses after 1,201
       to 1,208 beats of their passes
   * - data_after_channel
     - pass
     - ``drain_gap_cycles`` 133. Stray beat taken 133 and first data beat
       134 cycles after the last channel beat, last ``R`` after 132. One
       cycle without a beat in each symbol after a bubble of 1 and of 3
       cycles, and 2 in each symbol after a stray beat (1,024 beats in
       1,026 cycles). ``vector_latency_cycles`` 39, 21,842 cycles
   * - channel_after_data
     - pass
     - ``drain_gap_cycles`` 133 and 1. First channel beat taken 1 cycle
       after the last data beat, pass from idle and pass after data 4,227
       cycles each
   * - bist
     - pass
     - ``bist_cycles`` 5,135 (clean test), 5,173 (faulty macro, the
       drain is counted) and 5,135 again at the end. Each integration sequence 551 STATUS reads and
       5,135 cycles, FAIL 00 00 00 00 and then 00 00 02 00 at nodes 1 to 4
   * - stream_rules
     - pass
     - 20,385 cycles, ``channel_latency_cycles`` 139, worst vector
       latency 40 in each of the 17 restart patterns
   * - overlaps
     - pass
     - ``overlap_bist_cycles`` 5,273 and 5,687,
       ``channel_latency_cycles`` 139
   * - pass_after_pass
     - open
     - First beat of the second pass taken 3 cycles after the last beat
       of the first. First pass 4,227 cycles, second pass 4,235
   * - The other three runs
     - pass
     - ``backpressure_stall_cycles`` 241, ``ring_release_cycles`` 3,
       11,391 cycles in ``extremes``

With the reset tree of commit 7a83855 given through ``BENCH4_RTL``, the
folded ``reset_data`` failed in its pulse scenario, after the second
pulse, with ``BENCH FAIL reset_data: output beat 5989 differs from the
model in 16 values``.

``pass_after_pass`` ended with ``BENCH FAIL pass_after_pass: second pass
took 4235 cycles from the first offer to the last R (limit 4230)``. The
pass behind a pass misses the channel pass target by 5 cycles
(specification, section 6.3). On that RTL the miss was listed in
``signoff/pending``, so the run read open rather than failing the target.
A run listed there that passes fails the target, so that its entry is
removed; the entry was removed with commit 50deeb3.

On the RTL of commit 50deeb3, whose spine chooses each pass's rotation
with its first matrix and whose ``pass_after_pass`` holds the restarted
passes, all twelve runs passed in 52 s together on two threads each.
``workload`` printed ``channel_pass_cycles`` 4,229,
``channel_latency_cycles`` 132 and ``vector_latency_cycles`` 38;
``data_after_channel`` and ``stream_rules`` gave the figures of the table
above (21,842 and 20,385 cycles, worst vector latency 39 and 40);
``backpressure_stall_cycles`` was 245 and ``reset_channel`` ran 11,705
cycles. ``pass_after_pass``
took the first beat of the second pass 3 cycles after the last beat of
the first, and its passes took 4,227 (first), 4,229 (behind a pass), 4,227
(restarted after a whole matrix) and 4,228 cycles (restarted after a half
0), 19,257 cycles in all. The same bench on the RTL of the commit before
(3f7849e) failed ``pass_after_pass`` in the two-state simulator with
4,235 cycles behind a pass and 4,237 for the pass restarted after a whole
matrix; the restart after a half 0 took 4,228 cycles there.

On the RTL of commit 3d11de2, whose input port chooses a pass's first
partition from its copy of the partitions' grids, eleven runs passed and
``pass_after_pass`` read open. It ended with ``BENCH FAIL pass_after_pass:
pass behind a pass that paused before a half 0 took 4234 cycles from the
first offer to the last R (limit 4230)``, after its first four passes had
taken 4,227, 4,229, 4,227 and 4,228 cycles as on commit 50deeb3.
``workload`` printed ``channel_pass_cycles`` 4,234 (its pass behind the
paused pass) and 24,044 cycles in all. On the RTL before (2094d03) the
same bench gave 4,236 cycles for that pass. The other two passes of the
new scenarios are not reached once the first fails; with the pass limit
lifted they take 4,234 (behind the discarded beat) and 4,231 cycles
(run record "Channel pass behind a paused pass: probe").

In these runs ``make test-bench4`` also binds ``tb/grid_copy_check.sv``,
which holds, for each partition, the input port's copy of the matrix age
count and waiting flag at each half-1 send and compares it with the
partition's own count and flag when that half 1 arrives; a half 1 that
arrives within 16 cycles after a core reset with no send on record was
lost with it. The netlists have no hierarchy for it, so the sign-off
command's bench does not hold it. No run reported a mismatch. With a copy
of the input port whose ``MATRIX_AGE_MAX`` was 120, ``workload`` and the
run then named ``pass_after_pause`` (the scenarios now in
``pass_after_pass``) failed at the first arrival in each partition with
``arrival 1 meets age 128, waiting 0; the copy had age 120, waiting 0``.
Before the reset rule, ``reset_channel`` and ``reset_data`` failed with
``a half 1 arrived that the input port did not send``.

On the RTL of commit 8febd4d, whose partitions start a matrix in the
first cycle that the matrices in flight leave free (datapath, section
7.4), all twelve runs of ``make test-bench4`` passed. ``pass_after_pass``
took 4,227, 4,229, 4,227 and 4,228 cycles for its first four passes, as
before, 4,229 behind the one-cycle pause before a half 0, 4,229 behind
the discarded beat and 4,230 behind the three-cycle pause before a half
1; ``workload`` printed ``channel_pass_cycles`` 4,229. The check now
compares the vector of barred cycles and the waiting flag. The runs of
``make test-bench4`` before this commit did not run it: the simulator
elaborates only the roots it is given, and the check was named among the
files but not as a root; a module of the same form named only among the
files printed nothing. It is now a root of its own (``BENCH4_CHECKS``).
On a copy of the input port whose set of barred distances lacked 34,
``pass_after_pass`` failed at the second arrival in each partition with
``arrival 2 meets barred cycles 01454545454545454d6, waiting 0; the copy
had 01454545454505454d6, waiting 0``. The partition's assertion
``matrix_block``, which compares the package's set with the one derived
from the schedule, failed ``stream_rules`` on a package set without
distance 15.

On the RTL of commit 2cf9435, whose partitions serve a matrix in the
row-scale unit and in output-scaling units 0 and 1 within 7 cycles, so
that two matrices meet only in a lane (datapath, section 7.4), all twelve
runs of ``make test-bench4`` passed at the top and in the partition's
list. ``pass_after_pass`` took 4,227, 4,229, 4,227 and 4,228 cycles for
its first four passes, 4,230 behind each of the single pause before a
half 0, the discarded beat and the pause before a half 1, 4,229 behind
the two close pauses, 4,230 behind the four close pauses and 4,230 for
the pass behind that, in 65,336 cycles; ``workload`` printed
``channel_pass_cycles`` 4,230 and ``stream_rules``
``channel_latency_cycles`` 133. The same bench on the RTL of commit
ae360c5 failed ``pass_after_pass`` with ``BENCH FAIL pass_after_pass:
pass behind a pass that paused twice took 4231 cycles from the first
offer to the last R (limit 4230)``, and its ``workload`` printed
``channel_pass_cycles`` 4,234 for the pass behind the four pauses. The
partition's new assertion ``matrix_lag``, which fails where a matrix
keeps waiting 8 or more cycles after the latest start, was added to a
copy of that earlier RTL; with the bench of that time extended by the
two cases, it failed in the pass behind two pauses
(``alcyone_tb.dut.u_part0.u_channel.matrix_lag``).

On that RTL a full-rate pass behind a full pass starts in partition 0,
where it started in partition 1 before, so the data symbol behind it has
an even rotation, and no other data of the bench went to partitions 1
and 2 together: top whole run 13 left mutant 20 alive (``tap_valid[1]``
stuck at 0 in the unit order, ``alcyone_top.sv`` line 399). The restarted
pass of commit da4ae0e, with a symbol behind it on the pairs 1 and 2 and
3 and 0, fails ``pass_after_pass`` on a copy of the RTL with that mutant
(``output beat 33834 differs from the model in 16 values``); on the RTL
as it is all twelve runs pass in the four-state simulator, and the
restarted pass takes 4,227 cycles. The sign-off runs of release run 7
predate that commit; in those of release run 8 (top whole run 14) the
top's mutant check catches mutant 20.

11. Coverage
============

The sign-off coverage check counts the lines and branches of the RTL that
the testbench runs reach, with every instance of a module counted
once, and requires 90% of each. The figures below were measured on commit
6226a4f with ``signoff run signoff/alcyone_top.toml --only
lock,design,bench,coverage --out build/reset/top_bench`` and the same
command for ``alcyone_part`` into ``build/reset/part_bench``. The bench
check passed at both levels in the same runs (238 s at the top, 294 s for
the partition).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Lines
     - Branches
   * - ``alcyone_top``
     - 98.66% (1,773 of 1,797)
     - 97.79% (619 of 633)
   * - ``alcyone_part``
     - 98.35% (1,311 of 1,333)
     - 97.16% (411 of 423)

With ``value_ranges`` added, the same check on the twelve runs found
98.67% (1,784 of 1,808) and 97.81% (626 of 640) at the top, and 98.36%
(1,318 of 1,340) and 97.19% (415 of 427) for the partition (the mutant run
record, section 12). No exclusion is needed. The check leaves out 57
points in constant functions and in code that parameters switch off. The
branches not reached are saturation and range limits of the datapath (the
lane sums, the reciprocal and root outputs, the shift limits of the
boundary unit and the row scale), one count branch of the boundary unit,
and at the top the default state of the self-test controller and the
saturated self-test cycle count.

12. Self-test status crossing
=============================

A two-state simulation cannot show a synchronizer bit that resolves a
cycle late, so the status crossing has a unit testbench of its own,
``tests/unit/infra/qrd_status_crossing_tb.sv``. It joins the self-test
controller to the spine's ring node 0 and registers, with the ring's tail
fed from node 0 directly, ``clk`` at 851 ps and ``ring_clk`` at 4 ns with an
offset of 0.37 ns. A model of the synchronizer
(``tests/unit/infra/qrd_sync_late.sv``) gives one bit of the status
synchronizer a third stage, as when its first stage resolves to the old
value at every change. ``make -C tests/unit/infra qrd_status_crossing_tb``
builds and runs it in Verilator.

The phases and their checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - Sequence and check
   * - Integration sequence
     - With no bit late and with each of the 19 status bits late in turn,
       after a reset of both domains, steps 1 to 6 of the integration
       guide's self-test sequence run twice with every ring command in
       the ring cycle after the one before. Every STATUS read after the
       start write must read 0x0A, or 0x09 once the core has ended the
       test that the write started, and the cycle counts must read the
       core's count.
   * - Starts around the end of a test
     - Writes of 0 and 1 to ``bist_start``, four pairs each followed by
       six STATUS reads, start when the core's count reaches 5,080 to
       5,127, with an idle gap of 0 and of 1 ring cycle. A STATUS read
       may show ``bist_done`` only when the core runs no test, and must
       read 0x0A otherwise.
   * - Start cut by a core reset
     - A core reset of two ``clk`` cycles follows the CTRL change of a
       start write before the core sees it. No STATUS read may show
       ``bist_done``, and the last of 16 reads must be 0x08.

The testbench fails on any unexpected read. On the RTL of commit 5641484,
whose controller crossed ``bist_busy`` and ``bist_done`` as independent
bits and cleared ``bist_done`` only at the core's start edge, it failed
with 43 unexpected reads: 0x08 at the end of a test with ``bist_done``
late, 0x0B with ``bist_busy`` late, and 0x08 or 0x09 after the start write
with every bit in time. With the raise check on ``bist_busy`` removed
from the spine's ring logic it failed with 0x09 while a new test ran, and with the
clear of a pending start on ``core_ready`` low removed STATUS stayed 0x0A
after the cut start (commit 4d483fe). On the RTL of commit 5f1845c it
passed with 0 unexpected reads in 1,098 STATUS reads for each late bit
(1,100 with bit 0 late).
