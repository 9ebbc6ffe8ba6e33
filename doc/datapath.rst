==================
Partition datapath
==================

A partition ``alcyone_part`` triangularizes the channel matrices of every
fourth tone and rotates the receive vectors of the same tones. Six complex
multiply-add lanes carry both passes on static schedules, one matrix every
8 cycles in the channel pass and one vector every 2 cycles in the data
pass. The boundary, row-scale, coefficient and output-scaling units of the
arithmetic chapter sit around the lanes, and the factor store keeps one
record per tone between the two passes. The partition never stalls and has
no ready output. The spine sends a word only against a credit and keeps the
two passes apart.

All cycle numbers below follow from the unit latencies of the arithmetic
package, so the schedule moves with them. The tables give the values for
the present latencies, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Latency
     - Rate
   * - Column norm and sort
     - 6
     - One matrix per 8 cycles
   * - Boundary unit, columns 0 to 2
     - 24
     - One job per 8 cycles
   * - Boundary unit, column 3
     - 5
     - One job per 8 cycles
   * - Coefficient unit, ``coef1`` and ``coef2``
     - 1 and 3
     - One rotation per cycle
   * - Row scale
     - 12
     - One row per cycle
   * - Output scaling
     - 4
     - One product per cycle
   * - Lane
     - 3
     - One operation per cycle

7.1 Lane
========

A lane computes ``out = sat(x + ((m * w + 2^13) >> 14))`` on complex
operands, where ``x`` and ``w`` are 22-bit lane values and ``m`` is an
18-bit coefficient. The result of an operation is ready three cycles after
the operation enters the lane, so the next operation of a chain can start
in that cycle.

The three stages split the work as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - 1
     - Radix-4 digits of both parts of ``m`` select multiples of ``w``.
       Each part has 18 digit rows, a row with the last two negation bits
       and one constant row (sign correction and the rounding half), which
       four layers of 3:2 counters reduce to five rows.
   * - 2
     - Three more layers reduce the five rows and ``x * 2^14`` to a sum and
       a carry word.
   * - 3
     - One carry chain adds sum and carry, and the result is shifted by 14
       and saturated to 22 bits.

The rows keep their sign bits inverted and the constant row takes back the
weight of each sign, so no row is sign-extended. Only the last stage has a
carry chain.

The operands reach a lane as the OR of registers and gated lane outputs.
A lane's operand registers are loaded one cycle ahead of the operation
with the chosen value, or with zero. The coefficient units get rotation
words only in their feed cycles and zero otherwise, so ``coef1`` and the
held ``coef2`` are zero outside their own operations and ``m`` is their OR.
No select stands between a register and the multiplier except one AND-OR
level for a lane output. Every rotation word reaches its coefficient unit
from a word register in its lane, except the first rotation of a column in
the channel pass, which comes from the output register of the boundary
unit through one AND level.

Every rotation ``(p, q)`` is two operations three cycles apart. Op1 forms
the target row ``u_q' = u_q + coef1 * u_p`` and op2 the pivot row
``u_p' = u_p + coef2 * u_q'``, with ``coef1 = -mu`` and ``coef2 = c``. A set
swap bit exchanges the two row inputs before op1. Op1 takes ``x`` from the
target row and ``w`` from the pivot row. Op2 takes ``x`` from the pivot row
that op1 used, kept in the lane for three cycles, and ``w`` from the lane's
own op1 result.

7.2 Channel pass
================

A matrix arrives as two words of one tone. The first half is held in a
register, and the second half completes the matrix in cycle 0 of the
tables below, the cycle in which it stands in the partition input
register. The sorted matrix feeds the boundary unit of column 0 at once,
and its other columns wait in hold registers for their lanes.

Lanes 0, 1 and 2 apply the three rotations of column 0 to columns 1, 2
and 3, one column each, as a chain of six operations three cycles apart.
Lanes 3 and 4 apply the two rotations of column 1 to columns 2 and 3, and
lane 5 applies the rotation of column 2 to column 3. The boundary unit of
a column starts when the lanes have produced the column's last entry, and
the lanes of a column start one cycle after its boundary unit has
finished, when ``coef1`` leaves the coefficient unit. The unit of column 3
only forms the energy and pivot of row 3, so it is much shorter than the
others.

The operation times of one matrix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Lanes
     - Cycle
     - Operation
   * - 0, 1, 2
     - 31, 34
     - Rotation 0 (rows 0, 1), op1 and op2
   * -
     - 37, 40
     - Rotation 1 (rows 0, 2), op1 and op2
   * -
     - 43, 46
     - Rotation 2 (rows 0, 3), op1 and op2
   * - 3, 4
     - 71, 74
     - Rotation 3 (rows 1, 2), op1 and op2
   * -
     - 77, 80
     - Rotation 4 (rows 1, 3), op1 and op2
   * - 5
     - 105, 108
     - Rotation 5 (rows 2, 3), op1 and op2

The residues of lanes 0 to 2 modulo 8 are 7, 2, 5, 0, 3 and 6, and those
of lanes 3 and 4 are 7, 2, 5 and 0. They are distinct, so a matrix every 8
cycles never meets another in a lane.

The events of one matrix are listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - Cycle
     - Event
   * - 0
     - Second half in the input register, matrix into the sort
   * - 6
     - Sorted matrix, column 0 into boundary unit 0
   * - 30
     - Boundary 0 done, rotation 0 to the coefficient units of lanes 0 to
       2, record slice 0 written
   * - 46
     - Column 1 complete at lane 0, into boundary unit 1
   * - 49
     - Row 0 final in the lanes, into its hold registers
   * - 70
     - Boundary 1 done
   * - 80
     - Column 2 complete at lane 3, into boundary unit 2
   * - 83
     - Row 1 final in the lanes, into its hold registers
   * - 104
     - Boundary 2 done, record slice 1 written
   * - 107
     - Row 2 into the row scale
   * - 108
     - ``a_3`` from lane 5, into boundary unit 3, row 0 into the row scale
   * - 109
     - Row 1 into the row scale
   * - 113
     - Boundary 3 done, row 3 into the row scale
   * - 119
     - ``g_2`` and ``r_22``, ``r_23`` into output scaling
   * - 120
     - ``g_0`` and ``r_00``, ``r_01``, ``r_02`` and ``r_03`` into output
       scaling
   * - 121
     - ``g_1`` and ``r_11``, ``r_12`` and ``r_13`` into output scaling
   * - 125
     - ``g_3`` and ``r_33``, record slice 2 written, R word into the
       output queue

Each record slice is written when the last field in it is complete:
slice 0 holds the rotations of column 0, slice 1 ends with rotation 5, and
slice 2 holds the row scales. Every field waits only until its own slice
is written.

One row-scale unit serves the four rows. Row 3 enters as soon as its
boundary unit is done, because it ends the matrix, and each other row
waits a fixed hold (``ROW_HOLD``: 78, 39 and 3 cycles for rows 0, 1 and
2) and then for the first cycle whose residue modulo 8 is still free. The
rows enter at cycles 108, 109, 107 and 113 and wait in hold registers, so
the unit serves a matrix within 7 cycles and two matrices never meet in
it at 8 cycles or more (section 7.4). The holds add no cycle to the
matrix, whose last row is row 3. A one-hot AND-OR select feeds the
unit's input register.

The output-scaling units are shared by the rows. Unit 0 takes ``r_01`` and
``r_12``, unit 1 takes ``r_02`` and ``r_23``, unit 2 ``r_03`` and unit 3
``r_13``. A unit that serves two rows must see them in different cycles
modulo 8, and the schedule moves the later row by one cycle where the
latencies would make them meet. Rows 0, 1 and 2 enter at cycles 120, 121
and 119, when their row scales are done, so no row is moved, and units 0
and 1 take their two rows 1 cycle apart. The final rows of the lanes wait
for their scaling in hold registers: row 0 from cycle 49, row 1 from 83
and row 2 from 111.

7.3 Data pass
=============

A receive vector reads its record in cycle 0, when it stands in the
partition input register. The record lies at partition index
``i = tone >> 2`` in bank ``i[8]`` at address ``i[7:0]``, and all three
macros of the bank are read. In cycle 1 the read data pass only the bank
select and enter the word register of rotation 0, which feeds its
coefficient unit in cycle 2. The capture registers take the same read data
at the end of cycle 1, and the fields of the later rotations and the row
scales go from there through hold registers and a word register per lane.

Lane ``r`` runs rotation ``r``, op1 at cycle ``3 + d_r`` and op2 three
cycles later, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Lane
     - Rotation
     - Op1
     - Op2
     - Coefficient feed
   * - 0
     - 0 (rows 0, 1)
     - 3
     - 6
     - 2
   * - 1
     - 1 (rows 0, 2)
     - 9
     - 12
     - 8
   * - 2
     - 2 (rows 0, 3)
     - 15
     - 18
     - 14
   * - 3
     - 3 (rows 1, 2)
     - 12
     - 15
     - 11
   * - 4
     - 4 (rows 1, 3)
     - 18
     - 21
     - 17
   * - 5
     - 5 (rows 2, 3)
     - 21
     - 24
     - 20

A lane's two operations are three cycles apart and so fall on different
cycle parities. A vector every 2 cycles never meets another in a lane. Row
0 is final at cycle 21, rows 1 and 3 at 24 and row 2 at 27, each ``z_k``
four cycles later, and the vector word enters the output queue at cycle
31.

The lanes pass rows to each other directly where the row is ready in the
cycle it is needed. Row 1 after rotation 0 (lane 0, cycle 6) waits for
rotation 3 at cycle 12, and row 2 after rotation 3 (lane 3, cycle 15)
waits for rotation 5 at cycle 21. These two wait in hold registers.

7.4 Arrival grid
================

The schedules above hold for matrices 8 cycles apart and vectors 2 cycles
apart. Vectors that arrive 3 cycles apart share a lane cycle, so the
partition starts vectors on a grid of 2 and a vector waits for one cycle
at most. Two matrices meet in a shared unit when they start as far apart
as two uses of that unit by one matrix: 9, 12 or 15 cycles in a lane. The
row-scale unit and output-scaling units 0 and 1 serve a matrix within 7
cycles (section 7.2), and every other unit and hold register serves a
matrix for at most 8 cycles.

A partition starts a matrix in the first cycle that no matrix in flight
bars, and keeps the barred cycles in a vector (``blocked``). A start bars
the cycles at the distances of ``MATRIX_BLOCK`` (package ``qrd_pkg``):
every distance under 8, and 9, 12 and 15. A start 8 cycles or more after
the latest one is therefore barred only by that start, since every
earlier one lies at least 16 cycles back. A matrix whose second half
arrives 9, 12 or 15 cycles after the latest start waits in its own
register and starts in the next cycle; one that arrives sooner than 8
cycles after it starts at 8, which is never barred. Because second
halves arrive at least 8 cycles apart, a matrix never waits more than 1
cycle, and a waiting matrix has always started before the next one
arrives. The partition derives the set from its schedule and asserts
that it equals the package's constant, and asserts that no matrix waits
beyond the latest start's spacing of 8 cycles after the cycle in which it
arrives (``matrix_lag``).

At the full rate the matrices of a partition start 8 cycles apart and
never wait. A matrix that arrives ``g`` cycles late, after an input pause,
is ``8 + g`` cycles behind the latest start; it starts at once or, at a
distance of 9, 12 or 15, one cycle later, and the partition's later
matrices keep its grid. A partition's starts so lag its arrivals by 1
cycle at most, whatever the input did before: one pause, several close
together, a discarded beat or back-pressure.

7.5 Latency
===========

The vector latency, from the partition input register to the result word
entering the output queue, is derived below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Grid wait
     - 0 or 1
   * - Record read, word register, coefficient unit (``COEF1_LAT``)
     - 3
   * - Eight dependent operations of three cycles
     - 24
   * - Output scaling
     - 4
   * - Total
     - 31 or 32

The queue passes a word into its empty output register in the next cycle,
so ``out_valid`` follows one cycle later. The partition bench, run on the
RTL of commit 11045c9, measured 31 cycles at the full rate and 31 to 32
with irregular arrivals. The workload
run of the top testbench at commit 906ae48 measured 38 cycles from the
top's input to its output.

The matrix latency, from the second half in the input register to the R
word entering the output queue, is the sum of the steps below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Sort
     - 6
   * - Boundary units of columns 0 to 2 in series
     - 72
   * - One cycle of ``coef1`` ahead of each of three columns of lanes
     - 3
   * - Lane chains up to the next column: 15, 9 and 3
     - 27
   * - Boundary unit of column 3
     - 5
   * - Row scale of row 3
     - 12
   * - Total, without and with a wait for a free cycle
     - 125 to 126

The workload run of the top testbench at commit 906ae48 measured 132
cycles from the top's input to its output, so the spine, the input
register and the queue add 7 cycles, as they do for a vector. A channel
pass of 2,048 tones took 4,227 cycles in that run.

Every step of this sum is a unit latency or a dependency of the lane
chains. The three boundary units of columns 0 to 2 take 72 of the cycles,
so the matrix latency falls by three cycles for every cycle taken off
``BOUNDARY_LAT``, and by one for every cycle taken off the sort, the
column 3 unit or the row scale. The row scale of row 3 and the output
scaling of row 1 both end in cycle 125, and both move with the row-scale
latency.

7.6 Pass changes
================

The channel and data schedules never use the lanes at the same time. The
spine sends a vector only after every R word of the channel pass has left
the partition, and a matrix at least 2 cycles after the last vector to the
partition. One register, ``pass_data``, selects the lane operands of the
pass. A vector sets it on arrival. A matrix clears it only from cycle 30,
the cycle before its first lane operation, on the channel schedule's
output ``lanes_due``, while the lane operations of a vector end at cycle
24 of its own schedule. A matrix that follows the last vector at
once therefore never takes the lanes from it. The assertion
``lanes_one_pass`` fails any operation of the other schedule while the
select is set. The partition relies on the two passes being apart in
three more places:

- The coefficient units and the output-scaling units take their
  operands from either pass without a select, because the words of the
  other pass are zero in those cycles. A matrix feeds its first rotation
  at cycle 30 and its first output scaling at cycle 49, after the last
  feeds of the vector before it.
- Slice 2 of a record is written in the cycle in which its R word enters
  the queue, so every record of a channel pass is complete before the
  first vector that could read it.
- A vector reads its record in its first cycle, and a matrix that
  follows it writes a record only in a later cycle.

7.7 Reset
=========

The core reset reaches the partition synchronous to ``clk`` and is
registered once more inside it, so the partition logic leaves reset one
cycle after the ``rst`` port falls. The input valid register takes the
port directly, so a word offered in the first cycle after the release is
kept. Only control registers (tokens, valid flags, slot counters and the
self-test flags) are reset. The data registers need no reset because
every value is written before it is read.

7.8 Size and timing
===================

The partition was synthesized alone at the slow corner with the RVT and LVT
libraries and the partition's flow constraints, at a clock of 851 ps. The
table below gives the cells and registers of its units in the run
committed with this chapter in commit 112bbe7, when the sort, the column 3
boundary unit and the row scale still took 8, 7 and 19 cycles.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Unit
     - Cells
     - Registers
   * - Six lanes
     - 28,538
     - 3,972
   * - Six coefficient units
     - 11,833
     - 1,050
   * - Lane operand registers and selection
     - 4,055
     - 1,584
   * - Four boundary units
     - 48,238
     - 8,949
   * - One row-scale unit
     - 10,921
     - 2,177
   * - Column norm and sort
     - 9,210
     - 1,696
   * - Channel schedule (hold registers, record, result)
     - 20,237
     - 8,657
   * - Data schedule (hold registers, word registers, result)
     - 9,856
     - 4,120
   * - Four output-scaling units
     - 15,270
     - 1,444
   * - Output queue
     - 24,038
     - 6,880
   * - Factor store collars and capture registers
     - 2,624
     - 777
   * - Self-test compare, ring node, synchronizer, ports
     - 3,154
     - 463
   * - Partition
     - 187,974
     - 41,769

By the estimate of the layout the clock was missed by 58 ps on the ring
reset input and by 46 ps inside boundary unit 0. None of the 400 worst
endpoints before repair starts in the data schedule or the factor store.
The worst paths of the channel schedule run from the feed of the first
rotation of a column, through one AND level, into ``coef1`` of its lane.

The three units were shortened after that run. Each was synthesized alone
at 851 ps before and after its change, and the commit of each change
gives the figures listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Unit
     - Commit
     - Latency
     - Cells
     - Registers
   * - Column norm and sort
     - b3bf39b
     - 8 to 6
     - 8,852 to 8,636
     - 1,699 to 1,563
   * - Boundary unit, column 3
     - 37e3403
     - 7 to 5
     - 3,141 to 3,024
     - 569 to 495
   * - Row scale
     - 1802de1
     - 18 to 13
     - 9,822 to 8,876
     - 2,066 to 1,496
   * - Row scale
     - 9bc009e
     - 13 to 12
     - 8,876 to 8,494
     - 1,496 to 1,357

The worst paths of these units alone missed 851 ps by 45 ps (sort), 33 ps
(column 3) and 44 ps (row scale) in the synthesis estimate. Commit
11045c9 gives 184,113 cells for the whole partition and a synthesis
estimate 81 ps short of the clock at commit 3dcf8f0. Placement run 7 of
that netlist met the clock with +13.7 ps after setup repair. No unit table
of that synthesis run has been committed.

Before the single row-scale unit, the four row-scale units took 46,172
cells and the partition 223,762, with the other units at their earlier
versions. The delay lines hold 11,791 registers in 277 instances. Every
hold register has an enable, which costs an AO cell beside each flop, so
clock gating inferred by synthesis on the token enables would remove about
one cell per held bit.
