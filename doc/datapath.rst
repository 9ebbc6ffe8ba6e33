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
     - 8
     - One matrix per 8 cycles
   * - Boundary unit (each column)
     - 24
     - One job per 8 cycles
   * - Coefficient unit, ``coef1`` and ``coef2``
     - 1 and 2
     - One rotation per cycle
   * - Row scale
     - 18
     - One row per 8 cycles
   * - Output scaling
     - 3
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
     - Three more layers reduce the five rows to a sum and a carry word.
   * - 3
     - One carry chain adds sum, carry and ``x * 2^14``, and the result is
       shifted by 14 and saturated to 22 bits.

The rows keep their sign bits inverted and the constant row takes back the
weight of each sign, so no row is sign-extended. Only the last stage has a
carry chain.

The operands reach a lane as the OR of registers and gated lane outputs.
A lane's operand registers are loaded one cycle ahead of the operation
with the chosen value, or with zero. The coefficient units get rotation
words only in their feed cycles and zero otherwise, so ``coef1`` and the
held ``coef2`` are zero outside their own operations and ``m`` is their OR.
No select stands between a register and the multiplier except one AND-OR
level for a lane output.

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
finished, when ``coef1`` leaves the coefficient unit.

The operation times of one matrix are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 13 65

   * - Lanes
     - Cycle
     - Operation
   * - 0, 1, 2
     - 33, 36
     - Rotation 0 (rows 0, 1), op1 and op2
   * -
     - 39, 42
     - Rotation 1 (rows 0, 2), op1 and op2
   * -
     - 45, 48
     - Rotation 2 (rows 0, 3), op1 and op2
   * - 3, 4
     - 73, 76
     - Rotation 3 (rows 1, 2), op1 and op2
   * -
     - 79, 82
     - Rotation 4 (rows 1, 3), op1 and op2
   * - 5
     - 107, 110
     - Rotation 5 (rows 2, 3), op1 and op2

The residues of lanes 0 to 2 modulo 8 are 1, 4, 7, 2, 5 and 0, and those
of lanes 3 and 4 are 1, 4, 7 and 2. They are distinct, so a matrix every 8
cycles never meets another in a lane.

The events of one matrix are listed below in order.

.. list-table::
   :header-rows: 1
   :widths: 13 87

   * - Cycle
     - Event
   * - 0
     - Second half in the input register, matrix into the sort
   * - 8
     - Sorted matrix, column 0 into boundary unit 0
   * - 32
     - Boundary 0 done, rotation 0 to the coefficient units of lanes 0 to
       2, record slice 0 written, row 0 into row scale 0
   * - 48
     - Column 1 complete at lane 0, into boundary unit 1
   * - 50
     - ``g_0`` and ``r_00``
   * - 51
     - Row 0 final, ``r_01``, ``r_02`` and ``r_03`` into output scaling
   * - 72
     - Boundary 1 done, row 1 into row scale 1
   * - 82
     - Column 2 complete at lane 3, into boundary unit 2
   * - 90
     - ``g_1`` and ``r_11``, ``r_12`` and ``r_13`` into output scaling
   * - 106
     - Boundary 2 done, record slice 1 written, row 2 into row scale 2
   * - 110
     - ``a_3`` from lane 5, into boundary unit 3
   * - 124
     - ``g_2`` and ``r_22``, ``r_23`` into output scaling
   * - 134
     - Boundary 3 done, row 3 into row scale 3
   * - 152
     - ``g_3`` and ``r_33``, record slice 2 written, R word into the
       output queue

Each record slice is written when the last field in it is complete:
slice 0 holds the rotations of column 0, slice 1 ends with rotation 5, and
slice 2 holds the row scales. Every field waits only until its own slice
is written.

The output-scaling units are shared by the rows. Unit 0 takes ``r_01`` and
``r_12``, unit 1 takes ``r_02`` and ``r_23``, unit 2 ``r_03`` and unit 3
``r_13``. A unit that serves two rows must see them in different cycles
modulo 8, and the schedule moves the later row by one cycle where the
latencies would make them meet.

7.3 Data pass
=============

A receive vector reads its record in cycle 0, when it stands in the
partition input register. The record lies at partition index
``i = tone >> 2`` in bank ``i[8]`` at address ``i[7:0]``, and all three
macros of the bank are read. Rotation 0 goes from the read data through
the bank select to its coefficient unit in cycle 1. The capture registers
take the same read data at the end of cycle 1, and the fields of the later
rotations and the row scales go from there through hold registers.

Lane ``r`` runs rotation ``r``, op1 at cycle ``2 + d_r`` and op2 three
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
     - 2
     - 5
     - 1
   * - 1
     - 1 (rows 0, 2)
     - 8
     - 11
     - 7
   * - 2
     - 2 (rows 0, 3)
     - 14
     - 17
     - 13
   * - 3
     - 3 (rows 1, 2)
     - 11
     - 14
     - 10
   * - 4
     - 4 (rows 1, 3)
     - 17
     - 20
     - 16
   * - 5
     - 5 (rows 2, 3)
     - 20
     - 23
     - 19

A lane's two operations are three cycles apart and so fall on different
cycle parities. A vector every 2 cycles never meets another in a lane. Row
0 is final at cycle 20, rows 1 and 3 at 23 and row 2 at 26, each ``z_k``
three cycles later, and the vector word enters the output queue at cycle
29.

The lanes pass rows to each other directly where the row is ready in the
cycle it is needed. Row 1 after rotation 0 (lane 0, cycle 5) waits for
rotation 3 at cycle 11, and row 2 after rotation 3 (lane 3, cycle 14)
waits for rotation 5 at cycle 20. These two wait in hold registers.

7.4 Arrival grid
================

The schedules above hold for matrices 8 cycles apart and vectors 2 cycles
apart. Words that arrive further apart can still meet: two matrices 9, 12
or 15 cycles apart share a lane cycle, and so do two vectors 3 cycles
apart. The partition therefore starts matrices on a grid of 8 cycles and
vectors on a grid of 2. A matrix whose second half arrives off the grid
waits in its own register for up to 7 cycles, and a vector waits for one
cycle. The grid restarts with the first word after the lanes have emptied,
so words at the full rate never wait. Because second halves arrive at
least 8 cycles apart and vectors at least 2, a waiting word has always
started before the next one arrives.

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
   * - Record read, coefficient unit (``COEF1_LAT``)
     - 2
   * - Eight dependent operations of three cycles
     - 24
   * - Output scaling
     - 3
   * - Total
     - 29 or 30

The queue passes a word into its empty output register in the next cycle,
so ``out_valid`` follows one cycle later. The partition bench measured 29
cycles at the full rate and 29 to 30 with irregular arrivals.

The matrix latency, from the second half in the input register to the R
word entering the output queue, is the sum of the steps below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Sort
     - 8
   * - Four boundary units in series
     - 96
   * - One cycle of ``coef1`` ahead of each of three columns of lanes
     - 3
   * - Lane chains up to the next column: 15, 9 and 3
     - 27
   * - Row scale of row 3
     - 18
   * - Total, without and with a grid wait
     - 152 to 159

The bench measured 152 cycles at the full rate and up to 159 with irregular
arrivals. The four boundary units take 96 of these cycles, so the matrix
latency falls by four cycles for every cycle taken off the boundary unit.

7.6 Drain rule
==============

The spine keeps matrices and vectors apart in a partition. A vector enters
only after every R word of the channel pass has left the partition, and a
matrix only after every vector word has left. The partition relies on this
in three places:

- The lanes, the coefficient units and the output-scaling units take
  their operands from either pass without a select, because the words of
  the other pass are zero while the spine holds it back. The kind of the
  last word also sets which pass drives the lane operand registers.
- Slice 2 of a record is written in the cycle in which its R word enters
  the queue, so every record of a channel pass is complete before the
  first vector that could read it.
- A vector reads its record in its first cycle, and the records it reads
  are not written again until its word has left.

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
cells and registers of its units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Unit
     - Cells
     - Registers
   * - Six lanes
     - 28,240
     - 4,236
   * - Six coefficient units
     - 11,130
     - 768
   * - Lane operand registers and selection
     - 4,510
     - 1,800
   * - Four boundary units
     - 48,020
     - 9,325
   * - Four row-scale units
     - 45,050
     - 8,632
   * - Column norm and sort
     - 8,410
     - 1,428
   * - Channel schedule (hold registers, record, result)
     - 21,340
     - 9,035
   * - Data schedule (hold registers, result)
     - 9,090
     - 3,761
   * - Four output-scaling units
     - 14,900
     - 1,160
   * - Output queue
     - 24,030
     - 6,880
   * - Factor store collars and capture registers
     - 2,640
     - 777
   * - Self-test compare, ring node, synchronizer, ports
     - 3,370
     - 463
   * - Partition
     - 220,727
     - 48,265

By the estimate of the layout the clock was missed by 218 ps, with paths
inside the row-scale units and into the output-scaling units at the top.
A second run replaced the boundary, row-scale and sort units by register
stand-ins to time the rest. There the estimate missed by 41 ps on the ring
reset input, and by at most 22 ps on paths of the datapath, all of which
end in the first multiplier stage of an output-scaling or coefficient unit
behind one AND-OR level. The lanes alone, with registered inputs, met
700 ps by the same estimate except for a 21 ps path into a coefficient
unit.

The partition is about three times the 70,000 cells of the plan. Every
hold register has an enable, which costs an AO cell beside each flop, so
clock gating inferred by synthesis on the token enables would remove about
one cell per held bit.
