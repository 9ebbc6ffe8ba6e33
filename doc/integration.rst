==============================
Alcyone-QRD integration guide
==============================

The SoC holds four instances of ``alcyone_top``, one for each 160 MHz
segment. Each instance is a hard block with its own core clock, ring
clock, resets, streams, register ring and scan ports, and the instances
share nothing but the supplies. An integrator needs only the hand-off
files of section 9 and this specification.

Every figure names the run that made it. The block handed over is the
layout of partition routing run 19 and top routing run 22, built by
release run 7 from a fresh clone of commit bdd3ae0 (runs/release_7.rst).
Its figures come from the partition's whole sign-off run 12 and the top's
whole sign-off run 13, which both end SIGNOFF PASS, and from the
project's checks of that release (flat timing, idle power and summed
drop). Release run 8 built the same layout again, byte for byte, from
commit 483d5f6, whose bench holds a self-test from an idle core to
5,135 cycles (runs/release_8.rst). Its whole runs, partition run 13 and
top run 14, also end SIGNOFF PASS, and the figures read from them equal
those of runs 12 and 13: the slack, the drop, the power, and the mean
arrivals, skew and slew of the clocks. The same holds for the project's
checks. Only the mutant count below comes from run 14. Each figure stands in a table with a column for its run, or in a
sentence that names it, so that the figures of a later release replace
them in place. A figure that still comes from an earlier layout says so
in its run.

1. Outline and pins
===================

1.1 Outline
-----------

The block is a rectangle of 468.666 x 619.920 um (290,535 um^2, top routing
run 22), with its origin at the south-west corner and core and die alike.
It was built, checked and timed in orientation N only. The supply straps
and the bump positions of section 2 are fixed relative to the block's own
origin, so a mirrored or rotated placement needs its bumps moved with it,
and such a placement was not analysed.

1.2 Pins
--------

Every signal pin lies within the spine, on the south or the north edge.
Consecutive pins alternate between M5 and M7, so a pair of pins takes
0.144 um of edge. In top routing run 22 an M5 pin is 0.024 um wide and
0.096 um deep, and an M7 pin 0.032 um wide and 0.128 um deep, both from
the die edge inwards. The south edge holds the estimator stream, the
clocks, the resets, the ring and the scan ports of the spine and the south
partitions, and the north edge holds the detector stream and the scan
ports of the north partitions.

.. include:: top_pins.rst

The table is written by ``make pin-map`` (``scripts/pin_map.py``) from the
top's final DEF. The functions of the ports are given in chapter 3,
section 1.

1.3 Blockages
-------------

The block's abstract obstructs every routing layer from M1 to M9 over the
whole outline, and the block has no routing channel or feedthrough for
the SoC. The block routes its signals on M1 to M7 and carries its supply
mesh on M8 and M9. SoC wires must stop at the pins, and only the bumps of
section 2 may land on the block's area.

2. Supplies
===========

2.1 Pins and bumps
------------------

The block has one supply domain, VDD and VSS, at 0.7 V typical and 0.63 V
at the slow corner. Its supply pins are the M9 straps listed in section
1.2, which run the full height of the block, VDD and VSS alternating every
2.7 um. Below them an M8 mesh of 1.12 um straps, each net every 4.32 um,
joins the spine's grid and, by via stacks, the M6 supply pins of the four
partitions. M8 carries no pin.

The grid was sized and its drop analysed for the bump plan below. Each
bump is modelled as three feed points along each M9 strap of its net that
lies under its pad (``signoff/alcyone_top.bumps.toml``, generated with the
top's floorplan).

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - Bump pitch, both directions (um)
     - 50
     - 50
   * - Pad (um)
     - 16 x 16
     - 16 x 16
   * - Bump centres (um)
     - (25 + 50i, 25 + 50j)
     - (50 + 50i, 50 + 50j)
   * - Bumps
     - 108 (i = 0 to 8, j = 0 to 11)
     - 108 (i = 0 to 8, j = 0 to 11)
   * - Feed points on M9
     - 864
     - 900

No other bump plan was analysed.

2.2 Static drop
---------------

The static drop is analysed at the typical corner (0.7 V), where the 3%
per rail is 21 mV. Each partition is analysed alone with its M6 straps as
ideal supplies, and the top from its bumps down to those straps, so the
two drops add. The shares and the measured drops are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Partition
     - 1% (7 mV)
     - 0.154% (1.08 mV)
     - 0.249% (1.74 mV)
     - partition whole run 12
   * - Top, each partition's power from its own run
     - 2% (14 mV)
     - 0.893% (6.25 mV, at ``u_part3``)
     - 1.518% (10.6 mV, at a hold buffer of the spine's south edge)
     - top whole run 13
   * - Summed over the levels
     - 3% (21 mV)
     - 1.047%
     - 1.767%
     - ``make check-ir`` on runs 12 and 13 (release run 7)

The currents come from the activity of the bench run ``workload``. The
block draws 672.9 mW over that run in top whole run 13, of which each
partition takes 160.7 mW in partition whole run 12, and each SRAM is taken
at an estimated 2 mW (section 8). With the clocks running and no tones
the standard cells draw 22.71 mW against 601.3 mW in the full-rate data
pass (``make check-power`` on the outputs of runs 12 and 13, release run
7).

3. Clocks and modes
===================

3.1 Clocks
----------

The block has two clocks, both entering at the south edge. ``clk`` runs at
851 ps (1.175 GHz at the slow corner) and ``ring_clk`` at 4 ns, and the two
are asynchronous in ``func`` and ``bist``. Every crossing passes a
two-stage synchronizer. Either clock may run slower than its rated period,
at any ratio to the other, provided that each value written to CTRL stands
for at least three ``clk`` cycles. With ``ring_clk`` slower than about
9 ns, ``rst_n`` must also be held low for at least two ``ring_clk``
periods. The ring sees a core reset only through ``core_ready``, which
stays low for about 9 ns after the shortest reset, and a start written
just before a core reset that the ring does not see leaves ``bist_busy``
set until the next ring reset.

The SoC must balance its own clock tree against the arrival of each clock
at the block's port registers. The mean arrival from the clock pin and the
spread of those registers about it are listed below for top whole run 13.
In the same run the tree of ``clk`` had 47.9 ps of skew over the spine's
registers and a slew of at most 33.4 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Spread of the port registers (ps)
     - Run
   * - ``clk``
     - SS
     - 607.4
     - 12.6
     - top whole run 13
   * - ``clk``
     - TT
     - 461.7
     - 11.4
     - top whole run 13
   * - ``clk``
     - FF
     - 377.3
     - 10.7
     - top whole run 13
   * - ``ring_clk``
     - SS
     - 372.3
     - 1.9
     - top whole run 13
   * - ``ring_clk``
     - TT
     - 280.6
     - 1.5
     - top whole run 13
   * - ``ring_clk``
     - FF
     - 227.2
     - 2.4
     - top whole run 13

Each partition has its own tree behind its root clock gate, with an
insertion delay of 331 ps at SS and 25 ps of skew from its clock pin in
partition whole run 12. The partitions' registers face no SoC port, so
these figures matter only inside the block.

3.2 Clock gates
---------------

Each partition's clock passes one root clock gate at the spine's centre.
The spine's own registers are never gated. A gate is open while any of the
conditions below holds, and closed otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Source
   * - ``test_mode`` high
     - Test enable of the gate
   * - Core reset asserted, and after its release up to edge 12 of the
       release sequence
     - Reset override of the release count (chapter 3, section 7.1)
   * - A beat taken at the input port or waiting in the input slots
     - Every partition, because the partition of a beat is known only
       after its classification
   * - A credit of the partition outstanding
     - That partition, until its last result has left it
   * - A self-test from its Open step to its Close step
     - Every partition
   * - ``gate_en`` (CTRL bit 1) at 0
     - Every partition, set over the ring

``gate_en`` resets to 1, so the gates close on an idle partition unless
software clears it. The gates never alter a result.

3.3 Modes
---------

Three modes are timed. The ports that select them are listed below.
``bist`` is not selected by a port: the self-test controller enters it
when a self-test is started over the ring (section 6.2).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
     - Self-test
   * - ``func``
     - 0
     - 0
     - 851 ps
     - 4 ns, asynchronous
     - idle
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns, edges aligned with ``clk``
     - idle
   * - ``bist``
     - 0
     - 0
     - 851 ps
     - 4 ns, asynchronous
     - running

``scan_en`` high also holds every SRAM access off while the chains shift.
Capture with ``scan_en`` low and ``test_mode`` high is not a timed mode.
The capture test of the read path runs its capture clocks at the 10 ns of
the shift (chapter 11, section 7).

4. Port budgets
===============

The port budgets at the SoC boundary are listed below. Each counts from
the mean arrival of the port's clock at the block's registers (section
3.1), which the constraints take as the register nearest that mean (in top
whole run 13 at SS, ``u_merge.receive_entry[0][4][9]``). An input delay is the
time from that clock edge to the arrival of the input at its pin, and an
output delay is the time that the SoC needs from the pin to its own
capture, counted against the next edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
   * - ``in_data``, ``in_kind``, ``in_first``, ``in_valid``, ``in_ready``,
       every mode
     - ``clk``
     - 380, 0
     - 380, 0
   * - ``out_data``, ``out_side``, ``out_valid``, ``out_ready`` in
       ``func`` and ``bist``
     - ``clk``
     - 340, 0
     - 340, 0
   * - The same in ``shift``
     - ``clk``
     - 380, 0
     - 380, 0
   * - ``ring_in``, ``ring_out``, every mode
     - ``ring_clk``
     - 2,000, 0
     - 2,000, 0
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func`` and ``bist``
     - ``clk``
     - 380, 0
     - 380, 0
   * - The same in ``shift``
     - ``clk`` (``ring_clk`` for ``scan_out`` 5, 17, 29, 41 and 53)
     - 4,000, 0
     - 4,000, 0
   * - ``test_mode``, every mode
     - ``clk``
     - 380, 0
     - -

``in_ready`` is driven by a register, gated by the core reset, and depends
on no input port in the same cycle.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded
with 5 fF. ``rst_n`` and ``ring_rst_n`` are asynchronous: their path from
the pin to the reset synchronizer is bounded to 851 ps, and they may be
asserted at any time. With these budgets top whole run 13 passed every
mode and corner, with a worst setup slack of +24.8 ps at SS and a worst
hold slack of +11.8 ps at FF.

5. Resets
=========

The two resets are independent. Either may be asserted or released at any
time and in any order, and each alone leaves the other domain running.
``clk`` must run while ``rst_n`` is low and ``ring_clk`` while
``ring_rst_n`` is low, because every register behind the synchronizers is
reset synchronously. ``ring_clk`` may stop while ``ring_rst_n`` is high.
The streams and a running self-test go on, and the ring registers keep
their values. The outcome of each reset alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Effect
     - First transfer after release
   * - ``rst_n``
     - Clears the datapath, the pass state, the channel set, the output
       queues, the credits and the self-test state. ``in_ready`` and
       ``out_valid`` are low until the release has reached every
       partition. The ring's configuration is kept.
     - The beat offered at the 13th ``clk`` edge after ``rst_n`` rises is
       taken. It counts only if it opens a pass or a symbol.
   * - ``ring_rst_n``
     - Clears CTRL to 0x02 and the ring pipeline, and ``ring_out`` reads
       0x00. The streams go on unchanged, and a running self-test runs on.
     - The command whose first byte is sampled at the 4th ``ring_clk``
       edge after ``ring_rst_n`` rises is served by every node.

A beat that is taken at the first ``clk`` edge after ``rst_n`` falls is
lost with the reset, and no beat is taken after that edge until edge 13 of
the release. A pulse on ``rst_n`` that spans no rising edge of ``clk`` gives
the same complete reset and the same release as a long one. The release
sequences are given edge by edge in chapter 3, section 7. The bench runs
hold ``rst_n`` low for 18 core cycles in mid-traffic and 40 at power-up,
and ``ring_rst_n`` for 10 ring cycles. ``reset_data`` also applies
pulses of 20 ps and 400 ps between two rising edges of ``clk``. Shorter
ring resets were not run.

6. Test
=======

6.1 Scan
--------

The block has 54 scan chains, with their inputs and outputs listed below.
Every chain inverts the shifted bit once for each flop (the chain map gives
each chain's parity), and chains 5, 17, 29, 41 and 53 end on ring-domain
flops behind a lockup latch. ``scan_en`` reaches every scan flop of the
block through one buffer tree and must be low outside shift. Both clocks
are driven at 100 MHz with aligned edges while ``scan_en`` and
``test_mode`` are high.

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Pins
     - Flops a chain
     - Run
   * - 0 to 5
     - Spine
     - South edge
     - 1,723 to 1,724
     - top routing run 22
   * - ``6 + 12p`` to ``17 + 12p``, p = 0, 1
     - South partitions
     - South edge
     - 3,452 to 3,453
     - partition routing run 19
   * - ``6 + 12p`` to ``17 + 12p``, p = 2, 3
     - North partitions
     - North edge
     - 3,452 to 3,453
     - partition routing run 19

The order of every chain is given in the Alcyone-QRD scan chain map, and
the shift test of chapter 11, section 6 shifts all 54 chains at once.

6.2 Self-test over the ring
---------------------------

The memory self-test is started and read over the register ring (chapter
3, section 5). Every command is two bytes on ``ring_in``, and its answer
comes back at ``ring_out`` six ring cycles after it entered. The sequence
below runs one test.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Step
     - Bytes on ``ring_in``
     - Action
   * - 1
     - 0xC0 0x02
     - Write CTRL with ``bist_start`` at 0, where it was left at 1.
   * - 2
     - 0xC0 0x03
     - Write CTRL with ``bist_start`` at 1. The test starts on the rising
       edge, and ``in_ready`` falls. The write starts a test only if
       STATUS showed no test busy, which always holds after step 3 of the
       previous test.
   * - 3
     - 0x81 0x00, repeated
     - Read STATUS until bit 0 (``bist_done``) is set. Bit 1
       (``bist_busy``) is set from the write of step 2 until the test
       ends.
   * - 4
     - 0x82 0x00, 0x83 0x00
     - Read BIST_CYCLES_LO and BIST_CYCLES_HI.
   * - 5
     - 0x88 0x00, 0x90 0x00, 0x98 0x00, 0xA0 0x00
     - Read FAIL of nodes 1 to 4. Bit ``3*bank + slice`` is set for a
       failing SRAM.
   * - 6
     - 0xC0 0x02
     - Write CTRL with ``bist_start`` at 0 again.

The ring nodes and the partitions are paired as follows: node 1 is
``u_part0`` (south-west), node 2 ``u_part2`` (north-west), node 3
``u_part3`` (north-east) and node 4 ``u_part1`` (south-east). From an idle
core the test takes 5,135 cycles (clean self-test of bench run ``bist``,
figure of top whole run 13). The test overwrites every factor record, so the SoC must
send a complete channel pass after it before any data. The outcome of a
test that is started in mid-traffic, or that meets a reset, is given in
chapter 3, section 9.

7. Partitions inside the block
==============================

The block holds four copies of the hardened partition ``alcyone_part``
(205.2 x 304.56 um in partition routing run 19), placed as listed below in
top routing run 22. The
west copies are the same netlist and layout, mirrored about the vertical
axis, and one abstract, one set of views and one extraction serve all four.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Quadrant
     - Ring node
   * - ``u_part0``
     - 2.160, 2.160
     - FN
     - south-west
     - 1
   * - ``u_part1``
     - 261.306, 2.160
     - N
     - south-east
     - 4
   * - ``u_part2``
     - 2.160, 313.200
     - FN
     - north-west
     - 2
   * - ``u_part3``
     - 261.306, 313.200
     - N
     - north-east
     - 3

Every partition port is registered inside the partition and driven from
or captured into a register in the spine. Each port budget gives the
partition half of the clock period and the spine the other half, with a
``BUFx2_ASAP7_75t_R`` driver and 5 fF of load, and the same budgets hold
for the native and the mirrored copies (``signoff/alcyone_part.toml``).
The top is signed off with the partition's views, which leave out the
paths inside the copies, so flat timing times both levels together in
each mode and corner. The run below shows one set of budgets holding in
both placements.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Result
     - Layouts
   * - flat timing of release run 7 (``make check-flat``)
     - Six sessions pass, setup +25.09 ps at SS and hold +11.78 ps at FF.
       The worst setup path at SS runs from ``in_valid`` to the input
       port's ``slot_count``; inside each copy, native and mirrored, the
       worst setup path is the same register with 30.39 ps in all four,
       against 30.4 ps for the partition alone. The worst hold path lies
       in the spine, ``u_merge.read_select`` to ``u_merge.receive_entry``.
     - the outputs of partition whole run 12 and top whole run 13
       (partition routing run 19, top routing run 22)

8. What the views rest on
=========================

The SRAM ``fakeram_256x128`` has a typical Liberty view only. It is used
at every corner with a derate of 10% either way, its power is taken at an
estimated 2 mW, and it has no layout in the GDS, so the sign-off DRC and
LVS took its pins from its LEF. Every figure that passes through an SRAM
is therefore an estimate: the slack of the read and write paths, the power
and the drop. The integrator must merge the SRAM's real layout into the
GDS and check these figures with its real views.

The block's Liberty views were written from the routed layout in one
session a corner, from the constraints without driving cells. They time
the ports against the registers of the spine only. One set of extraction
rules serves every corner.

The items below were not checked.

- DRC was judged by the sign-off command on a sample of windows (583 of
  the top's 2,914 in top whole run 13), not on the whole layout. The M4
  rules that once failed were also probed on M4 over the whole top, on
  an earlier layout (top routing run 13). The deck's own reports of top
  whole run 6 held markers in rules that the command did not count, on
  spine signal wires; those of run 13 were not read.
- Through the bank select, scan observes 96 of a partition's 768 read
  data bits (bits 0 to 42 of slice 0 and 2 to 6 of slice 2 in each bank),
  which the capture test takes into the rotation-0 word register (chapter
  11, section 7). The other 672, all of slice 1 among them, are observed
  by self-test at the capture flops alone. The capture test runs at the
  shift rate, so the delay of the path is checked by timing alone.
- Some mutants of the RTL survive the bench (top whole run 14: 3 of 30,
  and 4 of 20 in the control logic; partition whole run 13: 3 of 30).
- The drop is static only. Dynamic drop and electromigration were not
  analysed.
- Orientations other than N and resets shorter than those of section 5
  were not run.
- A partition port was never driven in the first cycle after its own
  ``rst`` falls, because the spine sends its first word ten edges later.
- The four instances were not simulated or timed together, nor with the
  SoC's clock tree.

9. Hand-off files
=================

The files handed to the SoC are listed below.

.. include:: handoff_manifest.rst
