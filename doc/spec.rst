##############################
Alcyone-QRD specification
##############################

==========
1. Design
==========

1.1 Function
============

Alcyone-QRD is the sorted QR preprocessor of a 4x4 Wi-Fi 7 access-point
receiver. One instance serves one 160 MHz segment of 2,048 tones, and the
SoC holds four instances. For every tone the block takes the 4x4 complex
channel matrix ``H`` from the channel estimator, orders its columns by
energy with the least-energy column first, and factors the ordered matrix
as ``H P = Q R``. It emits ``R``, which is upper triangular with a real
non-negative diagonal, and keeps the rotations that make up ``Q^H``. Every
receive vector ``y`` of the data symbols that follow is then rotated into
``z = Q^H y`` and passed to the detector with the same tone order.

The detector solves ``z = R P^T x + Q^H n`` one layer at a time from the
last row of ``R`` upwards. The column order puts the strongest stream in
the last row, where detection starts and where an error would propagate
furthest [SQRD]_. The order is computed once per tone from the column
energies of ``H``.

The triangularization uses square-root-free Givens rotations [SRF]_. Every
rotation is a pair of complex multiply-adds on weighted rows, and one
inverse square root per row at the end gives ``R`` its real diagonal. The
boundary and internal cells of the reference array ([RLS]_, section 2) map
onto the boundary unit and the multiply-add lanes described below, and
the ports carry 16-bit complex fixed-point samples.

1.2 Structure
=============

The top level ``alcyone_top`` holds a spine and four copies of the hardened
partition ``alcyone_part``. A channel pass stripes its tones over the
partitions in turn: tone ``t`` goes to partition ``(t + r) mod 4``, where
the pass's rotation ``r`` is chosen with its first matrix (section 6.3),
and the data symbols behind the pass keep that rotation. From idle ``r``
is 0. Partitions 0 and 1 form the south pair and partitions 2 and 3 the
north pair. The west copies (0 and 2) are the same netlist as the
east copies, placed mirrored.

The units of a partition are listed below in the order in which a tone
passes through them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - Column-norm and sort
     - Computes the four column energies, finds the least-energy-first
       order and permutes ``H``
   * - Boundary unit
     - Forms the pivot reciprocal, the rotation factors ``mu`` and
       ``kappa``, the swap bits and the row weights
   * - Lanes
     - ``LANES`` complex multiply-add pipelines of three stages on a static
       modulo schedule, shared by the channel and data passes
   * - Normalization
     - Takes one inverse square root per row, applies the row scales and
       emits ``R`` and ``z`` at the output scale
   * - Factor store
     - Six ``fakeram_256x128`` macros in two banks of three slices, one
       384-bit record for each of the partition's 512 tones
   * - Output queue
     - Holds 24 result words until the spine takes them

The spine holds the input register, the taps that stripe tones to the
partitions, the merge that returns results in tone order, the credit
counters, the self-test controller, the reset synchronizers, the root
clock gates and the ring's head and tail node.

``LANES`` sets the size of a partition. The RTL is built for six lanes,
and every figure in this specification is given for six.

1.3 Targets
===========

The targets of the block are listed below with the section that derives or
meets each of them.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Target
     - Section
   * - Core clock at SS, 0.63 V, 100 C
     - 1.175 GHz (851 ps)
     - 6.1, 9.1
   * - Channel pass of 2,048 tones
     - within 3.6 us (4,230 cycles)
     - 6.3
   * - Receive vector in to rotated vector out
     - at most 40 cycles
     - 6.4
   * - Accuracy of ``R`` and ``z`` against double precision
     - 45 dB over 20 passes, no pass below 40 dB
     - 5 (Accuracy)
   * - Memory self-test of all 24 macros in parallel
     - within 10,000 cycles
     - 10.1
   * - Scan chain length within each partition
     - within 10% of each other
     - 10.2
   * - Partition utilization and aspect ratio
     - 63%, height 1.5 times width
     - 12.1
   * - Channel between partitions
     - at most 10 um
     - 12.1
   * - Static IR drop per rail
     - 3% in all, 1% partition and 2% top
     - 12.4
   * - SLVT share of cells
     - at most 28%
     - 6.2
   * - Idle standard-cell power (clocks on, no tones)
     - within 15% of the full-rate data pass
     - 12.3

Figures marked as plan figures are estimates made before the first
synthesis, and the run that replaces each of them is named where it is
given.

=====================
2. Normal operation
=====================

2.1 Packets
===========

The receiver works packet by packet. The channel estimator first sends a
channel pass, which holds ``H`` for every tone of the segment in tone
order, two input beats per tone. It then sends the data symbols of the
packet, each as 1,024 beats that carry the receive vectors of two
consecutive tones. The block answers a channel pass with one ``R`` beat per
tone and a data symbol with one vector beat per input beat, both in tone
order. The next packet starts with a new channel pass.

The spine sends the two beats of a matrix to the partition of its tone, so
each partition receives one matrix in every eight cycles. Data beat ``m``
holds tones ``2m`` and ``2m + 1``, which go to two partitions next to each
other in the order 0, 1, 2, 3, 0. With rotation 0 the even beats feed the
south pair and the odd beats the north pair; with rotation 1 the even
beats feed partitions 1 and 2 and the odd beats partitions 3 and 0. Each
partition then receives one vector in every two cycles. At one input beat per cycle
the partitions run at their full rate in both passes, which is the rate
for which ``LANES = 6`` was chosen.

A data symbol is rotated with the records written by the last complete
channel pass. The factor store holds one record per tone, so the channel
pass of the next packet overwrites them in the same tone order.

2.2 Pass boundaries
===================

The channel and data schedules never share the lanes. The spine holds the
first data beat of a packet until every ``R`` of the channel pass has left
the partitions. The channel pass of the next packet is taken at the full
rate from the cycle after the last data beat, because a partition hands
its lanes to a matrix only in the cycle before the matrix's first lane
operation, after the lane operations of the last vector have ended
(section 7.6). A pass that follows a pass loses two cycles at its first
beat (section 6.5) and keeps its target (section 6.3). Every ``R`` beat of a pass leaves before the first
vector beat that follows, and every vector beat before the first ``R`` of
the next pass, so the merge can stay a fixed interleave. The gaps are
derived in section 6.5.

2.3 Flow control
================

The partitions never stall. Each partition has an output queue of 24
result words, and the spine admits a tone to a partition only against a
credit for a free queue entry. When the detector lowers ``out_ready`` the
queues fill, the credits run out, and only then does ``in_ready`` fall.
Back-pressure from the detector therefore stops the intake and never
reaches the datapath.

2.4 Configuration and status
============================

An 8-bit register ring on its own clock runs through the spine and every
partition. It carries the control register (self-test start and clock-gate
enable) and returns the self-test status and the fail flags of every macro.
Ring traffic never disturbs the streams.

The cases outside normal operation are defined with the ports in chapter 3:
beats that are discarded after a reset or without a complete channel pass,
the effect of each reset alone, and the behaviour during a self-test.

=========================
3. Ports and registers
=========================

.. include:: interface.rst
   :start-line: 3

=============
4. Arithmetic
=============

This chapter derives the operations of the datapath. A bit-exact model of
the arithmetic is the reference for the RTL, and chapter 5 gives its
number formats, the rounding of every step, the record layout, the defined
results of the special cases and the accuracy against double precision.

4.1 Weighted rows
=================

The partition works on the permuted matrix ``A = H P``. Each row ``i`` of
the working matrix is held in scaled form as

.. math::

   a_i = c_i \, u_i, \qquad |c_i|^2 = d_i,

where ``u_i`` is the stored row, ``d_i`` is a real positive weight and
``c_i`` is a complex scale whose phase is never formed. Every row starts
with ``u_i = a_i`` and ``d_i = 1``. A Givens rotation on rows ``p``
(pivot) and ``q`` (target) in column ``k`` is applied to the stored rows
and the weights, so no square root is taken while the matrix is reduced.
Column ``k`` takes ``3 - k`` rotations, six in all, in the order
(0,1), (0,2), (0,3), (1,2), (1,3), (2,3).

4.2 Rotation without exchange
=============================

Let ``a = u_p[k]`` and ``b = u_q[k]`` be the pivot and target entries. The
unitary rotation that clears ``a_q[k]`` leaves the rows

.. math::

   a_p' = \frac{\overline{c_p a}\, a_p + \overline{c_q b}\, a_q}{n}, \qquad
   a_q' = \frac{c_p a\, a_q - c_q b\, a_p}{n}, \qquad
   n^2 = d_p |a|^2 + d_q |b|^2 .

Substituting the scaled rows and collecting terms gives the update of the
stored rows and weights with ``mu = b / a``:

.. math::

   u_q' &= u_q - \mu\, u_p \\
   u_p' &= u_p + \kappa\, \overline{\mu}\, u_q' \\
   d_p' &= d_p + d_q |\mu|^2, \qquad
   \kappa = d_q / d_p', \qquad
   d_q' = d_p\, \kappa .

The new target row has ``u_q'[k] = 0``, and the pivot entry is unchanged,
``u_p'[k] = a``. The second multiply-add uses the updated target row, which
is what lets a rotation run as two dependent operations of one lane each.

4.3 Rotation with exchange
==========================

The form in section 4.2 bounds ``d_q |mu|^2 <= d_p`` only when
``d_p |a|^2 >= d_q |b|^2``. In the other case the rows exchange their roles
before the rotation, which gives

.. math::

   \mu &= a / b \\
   u_q' &= u_p - \mu\, u_q \\
   u_p' &= u_q + \kappa\, \overline{\mu}\, u_q' \\
   d_p' &= d_q + d_p |\mu|^2, \qquad
   \kappa = d_p / d_p', \qquad
   d_q' = d_q\, \kappa .

The new pivot entry is ``b``. The boundary unit records the choice in the
rotation's swap bit, and the lanes select their operands from it in the
channel and in the data pass alike. In both forms the scaled factor obeys
``sqrt(d_t / d_s) |mu| <= 1``, where ``s`` is the row that becomes the
pivot and ``t`` the other, so ``|mu|`` follows the ratio of the two
weights. Without the exchange ``mu`` is a ratio of two Rayleigh entries and
is unbounded (finding DR-2 of chapter 16).

Either way, the weight that goes with each row changes by a factor between
1/2 and 2, so the weights stay within a small range. They are held
as floating values with a 16-bit mantissa, and the record carries block
exponents in place of wider fields: one shift for the three values of
``mu`` in a column, one exponent for each ``kappa`` and one shift for each
row scale. The true rows never exceed the column norm of ``H``, which
bounds the stored values, and the lanes carry guard bits above that bound
for the growth of ``u_q'`` within a column.

The exchange is decided on the weighted energies ``E_i = d_i |u_i[k]|^2``.
The pivot's energy after a rotation is the sum of the energies of the two
rows, so rotation ``(k, q)`` exchanges when ``E_q`` exceeds the sum of
``E_k`` to ``E_(q-1)``, and the decisions of a column follow from the
energies alone.

4.4 Zero pivot
==============

A pivot is zero when the remaining entries of column ``k`` are all zero,
which happens for a zero column of ``H`` (which sorts first) and for a
column that depends on the columns before it. The rotation is then the
identity: ``mu = 0``, the swap bit is clear and the weights are kept. The
row itself is kept as well. Its diagonal entry is ``r_kk = 0`` and its row
scale is ``g_k = sqrt(d_k)`` with unit phase (section 4.5), so row ``k`` of
``R`` still carries the entries of the later columns and
``R^H R = H^H H`` holds.

Setting ``g_k = 0`` instead would discard the row. For an ``H`` with one
zero column and the columns (0.5, 0, 0, 0), (0, 0.6, 0, 0) and
(0, 0, 0.7, 0), every pivot after the first is zero as well, and all three
streams would be lost (finding SR-1 of chapter 16).

4.5 Final normalization
=======================

After the six rotations the stored rows form an upper-triangular ``U``
with complex diagonal ``u_kk``. With the pivot energy ``S_k = d_k |u_kk|^2``
row ``k`` is scaled by

.. math::

   g_k = \sqrt{d_k}\, \frac{\overline{u_{kk}}}{|u_{kk}|}
       = d_k\, \overline{u_{kk}}\, S_k^{-1/2},
   \qquad r_{kk} = g_k u_{kk} = \sqrt{S_k},

so the diagonal is real and non-negative. This costs one inverse square
root per row and no division. For a zero pivot the inverse square root is
taken of ``d_k`` and ``conj(u_kk)`` is replaced by 1. With ``G = diag(g)``
the block emits

.. math::

   R = 2^{-2}\, G\, U, \qquad z = 2^{-2}\, G\, M_6 \cdots M_1\, y,

where ``M_r`` is the scaled rotation ``r`` of sections 4.2 and 4.3 applied
to the vector. ``G M_6 ... M_1`` equals the unitary product of the six
Givens rotations up to a unit-modulus diagonal, so it is a valid ``Q^H``.
The fixed scale of ``2^-2`` covers the largest diagonal entry, which
reaches ``sqrt(8)`` times full scale for four full-scale orthogonal
columns. Output beats carry no exponent.

4.6 Replay on receive vectors
=============================

A receive vector goes through the same six rotations with the stored
``mu``, ``kappa`` and swap bits, as two multiply-adds per rotation, and is
then scaled by ``g``. The product ``kappa conj(mu)`` is formed from the
record as it is read. The dependence chain of the twelve operations is
eight operations deep: the pivot update of rotation (0,1) feeds rotation
(0,2), and so on down the columns, and the last operation is the pivot
update of rotation (2,3).

4.7 Tone record
===============

Each tone's record holds, for each of the six rotations, the swap bit,
``mu`` and ``kappa``, and for the tone the three column exponents of
``mu``, the four row scales ``g_k`` and the column order. It fills 384
bits, one word of each of the three 128-bit slices of a bank. The field
layout is given in chapter 5.

==============================
5. Number formats and record
==============================

.. include:: arithmetic.rst
   :start-line: 3

======================================
6. Pipeline, throughput and latency
======================================

6.1 Stage budget
================

Every stage of logic between registers must fit the 851 ps period at the
slow corner. The budget below uses the PDK's SS Liberty (0.63 V, 100 C)
for an LVT flop (``DFFHQNx1``) and a plan allowance for clock skew.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 851
   * - Setup uncertainty
     - -25
   * - Setup time of the capturing flop
     - -10
   * - Clock skew and clock-path derate (plan allowance)
     - -30
   * - Clock-to-output of the launching flop, 5.8 fF load
     - -84
   * - Late derate of 5% on the data path
     - -35
   * - Left for logic and wires
     - 667

A stage is designed for at most about 500 ps of logic, which leaves about
170 ps for wires and the buffering that placement adds. A 16x16
multiplier therefore takes two stages, and an adder wider than about 24
bits takes a stage of its own. Each lane is a complex multiply-add in three
stages: partial products, product sums with rounding, and the accumulation
with saturation.

Both levels meet the period at placement after setup repair, with
placement parasitics and ideal clocks. On the synth_6 netlists of commit
1f20bcf the worst slack was +12.7 ps in partition run 6 and +84.7 ps in
top run 4. The RTL of commit 3dcf8f0, whose synthesis estimate misses the
period by 81 ps (commit 11045c9), was placed in partition run 7 with
+13.7 ps and in top run 5 with no negative slack. No run has a failing
path.

6.2 Threshold voltage
=====================

SLVT cells are limited to 28% of all cells. The SS Liberty gives the
trade for a NAND2xp5 with a 5 ps input slew and a 2.88 fF load.

.. list-table::
   :header-rows: 1

   * - Cell type
     - Rise delay (ps)
     - Leakage, one input state (nW)
   * - RVT
     - 35.5
     - 1.3
   * - LVT
     - 28.3
     - 8.2
   * - SLVT
     - 23.9
     - 51.7

SLVT is 16% faster than LVT and leaks 6.3 times as much at 100 C. It can
recover at most about 80 ps of a 500 ps stage, so a stage that misses by
more must be split. Synthesis therefore maps to RVT and LVT cells only,
and SLVT enters only by timing repair in layout, where it mends the last
tens of picoseconds. The share starts at zero in the netlist and is
counted on the placed design. After setup repair, 20.1% of the
partition's cells were SLVT in placement run 6 and 5.4% in run 7, and the
top of run 4 had none.

6.3 Channel pass
================

A channel pass is 4,096 input beats, taken at one beat per cycle. Each
partition then receives a matrix every 8 cycles, which is the channel
schedule's initiation interval of ``48 / LANES`` cycles. The pass runs
from the first cycle in which its first beat is offered to the transfer of
its last ``R``. From idle and behind a data symbol that beat is taken in
the cycle in which it is first offered. With ``Lc`` the latency from the
acceptance of the second beat of a matrix to its ``R`` at ``out_``, the
last beat is accepted 4,095 cycles after the first, and

.. math::

   4095 + L_c \le \lfloor 3.6\ \mu s / 0.851\ ns \rfloor = 4230,
   \qquad L_c \le 135 .

The plan bounded ``Lc`` at 120 cycles, with 15 cycles in reserve. The
channel schedule of chapter 7 sets ``Lc``, and its budget at the present
unit latencies is listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Stage
     - Cycles
   * - Spine, from acceptance to the partition input register and from
       the partition output register to the transfer
     - 6
   * - Sort, boundary units, lane chains and row scale (section 7.5)
     - 125
   * - Output queue into the partition output register
     - 1
   * - Total
     - 132

The bench runs print ``Lc`` as ``FIGURE channel_latency_cycles``. The
workload bench run holds a pass from idle, a pass behind a data symbol, a
pass behind a pass, and a pass behind a pass whose input paused four
times close together (1, 6, 3 and 6 cycles before its beats 3,817, 3,823,
3,824 and 3,839), and prints the longest of the four as ``FIGURE
channel_pass_cycles``; the paused pass itself is not at the full rate and
is not counted. The runs ``channel_after_data`` and ``pass_after_pass``
fail a pass that takes longer than 4,230 cycles; ``pass_after_pass`` also
holds passes behind one pause, a discarded beat, two close pauses and
four close pauses.

Behind a pass the first beat is taken two cycles after it is first
offered (section 6.5): a registered ``in_ready`` must decide a cycle ahead
whether the next beat may be taken, and a data beat must not be taken
there, since its latency counts from acceptance and the drain takes 133
cycles. Each partition starts a matrix in the first cycle that the
matrices in flight there leave free (datapath, section 7.4): behind a
full-rate stream that is its 8-cycle grid, and a matrix waits at most 1
cycle, so a partition's starts lag its arrivals by 1 cycle at most. The
spine keeps an exact copy of every partition's barred cycles and sends a
pass's first matrix to the partition that lets the pass end soonest
(spine, section 8.2); the pass's rotation follows from that choice.
Behind a pass taken at one beat per cycle the two lost cycles are one
matrix slot, so the new pass starts one partition further on and no
matrix waits: the pass takes ``2 + 4095 + Lc`` = 4,229 cycles. Behind a
pass whose input paused, once or any number of times, held a discarded
beat or was stalled by the detector, the starts of every partition lag
their arrivals by at most 1 cycle, the pass target's margin, and the
pass behind takes at most 4,230 cycles (run record "Channel pass behind
a paused pass: probe", section 5). A pass restarted by a first beat in
mid-course is taken at once and waits at most one cycle for its first
slot. With the registered ``in_ready`` the first beat can't be taken
earlier; that needs a path from ``in_kind`` to ``in_ready`` in the same
cycle, for which the port budgets of 380 ps in and 380 ps out leave 66 ps
against a spread of 78 ps between the early and late clock latency of the
reference register.

In the four-state bench runs of the top on commit 2cf9435 the passes from
idle and behind data take 4,227 cycles (3.597 us) with ``Lc`` of 132
cycles, the pass behind a full-rate pass 4,229 cycles (3.599 us), a pass
restarted after a whole matrix 4,227 and one restarted after a half 0
4,228 cycles. The passes behind a pass with a one-cycle pause before a
half 0, with a discarded beat and with a three-cycle pause before a
half 1 take 4,230 cycles (3.600 us) each, the pass behind two close
pauses 4,229, the pass behind four close pauses 4,230, and the pass
behind that one 4,230 cycles. The workload run prints
``channel_pass_cycles`` 4,230.

A matrix that arrives in a barred cycle waits at most 1 cycle (datapath,
section 7.4); ``stream_rules`` prints 133 cycles, and the runs with passes
behind passes 134. Off the full rate the
latency of one matrix has no bound of its own (sections 8.1 and 8.2), and
only the pass target applies. With four lanes a partition would take a
matrix every 12 cycles, and the pass would need 6,144 cycles (5.2 us),
which misses the target.

The 48 lane slots per matrix hold the 28 multiply-adds of the six
rotations on the remaining columns (18 for column 0, 8 for column 1 and 2
for column 2) and leave 20 slots for the factor products and the scaling
of ``R``.

6.4 Vector latency
==================

A data symbol needs 12 lane operations per vector, so each partition
takes a vector every ``12 / LANES`` = 2 cycles, and the block takes one
data beat per cycle. The latency from the acceptance of a data beat to
the transfer of its rotated vectors, with ``out_ready`` high, must be at
most 40 cycles. The spine adds six cycles to the partition's own count
from its input register to its output register (chapter 8, Pipeline),
which leaves 34 cycles for the partition. The budget at the present unit
latencies is listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Stage
     - Cycles
   * - Spine, from acceptance to the partition input register and from
       the partition output register to the transfer
     - 6
   * - Record read, word register and coefficient unit
     - 3
   * - Rotation chain, eight dependent operations of three cycles
     - 24
   * - Output scaling (complex scale, round, saturate)
     - 4
   * - Output queue into the partition output register
     - 1
   * - Total at the full rate
     - 38

The south partitions receive their input one cycle earlier and send their
output through one more station than the north ones, so every tone sees
the same depth through the spine and the merge is a fixed interleave.

A partition starts vectors on a 2-cycle grid (section 7.4). The spine
sends a vector only in a cycle in which it starts on that grid at once
(section 8.2), so the grid wait takes place in the spine and the
partition never waits. Data beats alternate between the pairs, the two
partitions that take the even beats and the two that take the odd ones
(section 2.1), and the two pairs' grids are kept in opposite phases. A vector that restarts an
idle grid is sent only in a cycle off the other pair's running grid and
waits at most one cycle for it. A symbol offered at the full rate loses
at most two cycles at its start. A vector held in the
spine also holds the vector of the other pair behind it, because the
spine sends in tone order. The worst latency is listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Item
     - Cycles
   * - Total at the full rate
     - 38
   * - Wait for the grid of the vector's own pair, or at a restart for
       the opposite phase of the other pair's grid
     - 1
   * - Wait behind the other pair's vector held in the spine
     - 1
   * - Worst case
     - 40

The limit of 40 is met with no cycle in hand. An exhaustive search of
data-beat inputs on a cycle model of the vector path, in which every
cycle offers nothing, a restart or a continuing beat and a grid restarts
after 32 idle cycles, gives a worst case of 40 cycles, and 39 with
continuing beats only. No rule for sending a restart keeps the worst case
at 39. The model holds data beats only, not channel beats, credits or
matrices in the input slots.

The bench runs with data print the measured figure as ``FIGURE
vector_latency_cycles``. On commit ea4440c in the four-state simulator
(verification plan, section 10.5) it is 38 cycles in the workload run, 39
for the sparse vectors of ``stream_rules``, which arrive at every phase of
the grid, and 40 in the restart scenario of that run, whose 17 patterns
open three symbols on consecutive cycles after a symbol of 1, 2 or 11
beats and a gap of 0 to 4 or 28 to 33 idle cycles.

6.5 Gap at a pass boundary
==========================

The drain rule of section 2.2 holds the first data beat of a packet until
the last ``R`` has left. The gaps from the last beat taken before a
boundary to the first beat taken after it, at the full rate with
``out_ready`` high, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Boundary
     - Cycles
     - Derivation
   * - Channel pass to data symbol
     - 133
     - ``Lc + 1``, the last ``R`` and the return of its credit
   * - Data symbol to channel pass
     - 1
     - Full rate
   * - Channel pass to channel pass
     - 3
     - ``in_ready`` low for two cycles, until the registered port shows
       the first beat; the pass's rotation moves on by one partition
       (section 6.3)

A channel beat without ``in_first`` between a pass and the data behind it
waits for the drain, is then taken and discarded, and the first data beat
follows in the next cycle. A matrix after data follows the last vector at
once with the latency ``Lc`` of any other matrix. The bench runs print the
gap between the last beat of one kind and the first of the next as
``FIGURE drain_gap_cycles``, 133 and 1 cycles in ``channel_after_data``.
``pass_after_pass`` prints the 3 cycles of a pass behind a pass, and
``data_after_channel`` prints the stray beat taken 133 cycles and the first
data beat 134 cycles after the last channel beat.

6.6 Factor-store read path
==========================

A record read must reach the operand multiplexers of the lanes that start
the data schedule in the cycle of the read. The macros have a typical
Liberty view only (access 218 ps, setup 50 ps), and they are timed at the
slow corner with a 10% derate on top of the cells' 5%. The read budget is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Clock period
     - 851
   * - Setup uncertainty
     - -25
   * - Access time with 10% derate
     - -240
   * - Setup time of the lane flop
     - -10
   * - Clock skew (plan allowance)
     - -30
   * - Left for the bank select, the wire and the operand multiplexer
     - 546

The read pins of both banks face the lanes (section 12.1), so the wire is
a few tens of microns. The capture register beside each macro takes the
same read data for self-test, and nothing else is added to the read data
before the first flop. The budget has no room for arithmetic after the
bank select. In placement run 2 of the partition a multiplication followed
the bank select in the same cycle, and the read path missed by 183 ps
with the rows about mid-height.

==============================
7. Partition datapath
==============================

.. include:: datapath.rst
   :start-line: 3

=========
8. Spine
=========

.. include:: spine.rst
   :start-line: 3

=============================
9. Clocks, resets and modes
=============================

9.1 Clocks
==========

The block has two clocks, both entering at the south edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 851 ps
     - Core, streams, self-test and scan shift
   * - ``ring_clk``
     - 4 ns
     - Register ring, asynchronous to ``clk``

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. Uncertainty is 25 ps for setup and 8 ps for hold on every
clock. Cells and nets are derated by 5% early and late, and the macros by
10% because they have a typical view only.

9.2 Modes
=========

Three modes are timed at both levels. Each holds its control inputs by case
analysis, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 30 30

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
     - Paths timed
   * - ``func``
     - 851 ps
     - 4 ns
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 0``
     - Functional paths. The collars pass the functional inputs only.
   * - ``shift``
     - 10 ns
     - 10 ns
     - ``scan_en = 1``, ``test_mode = 1``
     - Scan paths, including the ring flops behind the lockup latch
   * - ``bist``
     - 851 ps
     - 4 ns
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 1``
     - The march from the controller through the ``bist_`` ports and the
       collars to the macros, and the compare at the capture registers

In ``func`` and ``bist`` the collars are held in one position, so each
mode times one input of every collar gate and the other is blocked by a
constant, not by an exception. ``bist_mode`` comes from one register in the
self-test controller that feeds all four partitions, and each partition
registers it at its port. The case value is set on the inverted output of
that register at the top and of the port register in the partition. In ``shift`` the tester drives both clocks at
100 MHz with aligned edges, so the two domains are timed as one there and
the lockup latch covers the hold between them.

9.3 Clock-domain crossings
==========================

In ``func`` and ``bist`` the two clocks are asynchronous. Every crossing
passes through a two-stage synchronizer, one per bit, and only
quasi-static values and codes that change one bit at a time cross. Into
the core these are ``gate_en`` and the accepted start request, which the
core sees as ``bist_start``. Into the ring domain they are the self-test
status code, ``core_ready``, the self-test cycle count and the fail
flags. The status code is the pair of core registers ``started`` and
``done``, which reads 00 before any test, 10 while a test runs and 11 once
it has ended, so each start and end changes one bit and every capture is
a state that the core held. The fail flags settle before ``bist_done``
rises, the count is latched in the same core cycle, and both hold until
the next start. Software reads them after a STATUS read that shows
``bist_done``, at least two ring cycles later, by which time every bit
has crossed. Each crossing path is held to a maximum delay of one
core period (851 ps), and its hold check is dropped, so that the wire to
the first synchronizer stage stays short without timing the two clocks
against each other.

9.4 Resets
==========

Each clock has its own reset input, synchronized in the spine with
asynchronous assertion and synchronous release. The spine then distributes
registered synchronous resets, and every other flop in the design uses a
synchronous active-high reset or none. The ASAP7 scan flop has no
asynchronous reset, which is why the synchronizer wrappers hold the only
asynchronous resets, and their stages are kept off the scan chains.

A core reset clears the credit and in-flight state, which would close the
partitions' clock gates before the distributed reset arrives. Every
partition clock gate is therefore forced open from one edge after the
core reset synchronizer asserts, which is one edge ahead of any partition
reset register, until the reset distribution has settled after release
(finding DR-4). The spine's core logic and merge are held in reset until
the partition reset registers have fallen. The synchronizer holds a pulse
on ``rst_n`` that spans no clock edge for two edges only, and the spine
would otherwise leave reset before the partitions enter it and take their
old result words.
After a core reset the input discards beats up to the first beat of a pass,
so the tone count restarts on a pass boundary (finding DR-5). What each
reset alone does at the ports is defined in chapter 3 (Resets).

================================
10. Memory self-test and scan
================================

10.1 Self-test
==============

The self-test controller in the spine runs March C- on all 24 macros at
once and broadcasts each operation to the four partitions over registered
``bist_`` ports. March C- takes ``10 N`` operations, so with ``N = 256``
words and two data backgrounds the march takes 5,120 cycles at one
operation per cycle. The controller's fixed steps add 14 cycles and the
drain before the march at least one (chapter 8, Self-test), which gives
5,135 cycles from an idle core against the limit of 10,000. The spine
testbench and the bench run ``bist`` hold a test from an idle core to that
figure exactly, and ``bist`` prints it for the whole block from its clean
self-test as ``FIGURE bist_cycles``.

Each macro has one collar gate (an AO22 cell held by ``dont_touch``) on
every address, control and write-data pin, and nothing on its read data
before the capture register. A start request lowers ``in_ready`` and waits
for every partition to return its results before the march begins, because
the march overwrites the factor store. For the same reason the channel set
is cleared when the test ends, and data beats are discarded until a new
channel pass is complete (finding SR-2).

10.2 Scan chains
================

The partition has 12 chains and the spine 6, so the top has 54 scan inputs
and outputs. Flops are replaced by scan flops after the floorplan and
stitched by location after the first global placement, in equal counts,
which keeps the chains of a partition within one flop of each other and
well inside the 10% limit. The ring's flops sit at the tail of one chain
behind a lockup latch, and no chain ends on a synchronizer stage.

The chain length is the flop count divided by the number of chains. The
plan estimated 12,000 flops per partition, or 1,000 per chain. The netlist
of placement run 6 has 47,962 flops in the partition, and its chains hold
4,155 to 4,157 cells each (chapter 13, Scan), so a full load takes 42 us
at 100 MHz. The spine's chains hold 1,698 to 1,700 cells each.

The logic around every macro (collars and capture registers) is on the
chains. The macro enable is held off while the chains shift, so words
written by self-test survive a scan load. A capture test reads them
through the bank select into the scanned word register of the first
rotation, which takes 96 of the 768 read data bits (chapter 11, section 7,
and finding SR-3). Self-test observes every read data bit at its capture
register.

========================
11. Test logic
========================

.. include:: test_logic.rst
   :start-line: 3

======================================
12. Floorplan, clocking and power
======================================

12.1 Partition outline
======================

A partition is sized so that its standard cells, the area that the scan
swap adds, and its macros fill 63% of the core at a height of about 1.5
times the width. The height is then adjusted so that the north copy of a
pair sits a whole number of 8.64 um placement periods above the south
copy, with a channel near 6 um, and the width is recomputed to keep the
utilization. Every grid of both levels divides 8.64 um (sites, rows, the
M4 to M9 tracks and the top's M8 strap pitch), so a partition placed on
that period keeps its pins and straps on the top's grids in both
orientations. The floorplan script applies these rules to the synthesized
netlist (chapter 13).

The plan estimated 70,000 cells at an average of 0.16 um^2 after the scan
swap, which lies between a NAND2xp5 (0.058 um^2) and a scan flop (SDFHx1,
0.365 um^2). The netlist of placement run 6 (synth_6, from the RTL of
commit 1f20bcf) kept the average close to that (0.165 um^2 with the swap)
but has 3.2 times the cells. The outline that follows from each is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan estimate
     - Placement run 6
   * - Cells
     - 70,000
     - 223,756
   * - Cell area with the scan swap (um^2)
     - 11,300
     - 36,865
   * - Six macros of 16.72 x 84 um (um^2)
     - 8,427
     - 8,427
   * - Core at 63% (um^2)
     - 31,313
     - 71,893
   * - Pair offset (um)
     - 224.64 (26 periods)
     - 336.96 (39 periods)
   * - Height (um)
     - 218.16
     - 330.48
   * - Width (um)
     - 143.86
     - 217.728
   * - Channel between the partitions of a pair (um)
     - 6.48
     - 6.48

The RTL has since lost some 40,000 cells, chiefly by the single
row-scale unit. Synthesis gave 185,410 cells at commit b0c2bd7, 187,974
for the datapath chapter at commit 112bbe7 and 184,113 at commit 3dcf8f0
(commit 11045c9). That is 2.6 times the plan's estimate and below the
210,000 cells that the sign-off size check allows. Placement run 7 of
that netlist has an outline of 204.768 x 304.560 um, and the outline
follows the netlist until it is fixed at RTL freeze from the measured
area.

The six macros stand in three columns of two along the edge away from the
spine, with 8 um channels between the columns for the collars, capture
registers and hold buffers. The south row is flipped about the horizontal
axis, so the read pins of both banks face the middle of the partition,
where the lanes sit. The partition's 608 pins all lie on M4 along the
spine-side edge, input pins at the south end, output pins at the north
end, and clock, reset, ring, self-test and scan pins between them.

12.2 Top outline
================

The top places the native partitions east of the spine and the mirrored
copies west of it, 2.16 um from the die edge. The spine takes the largest
of three widths: 30 um, its cells at 55% utilization, and the field of top
pins at its south edge. The top's 390 south pins alternate between M5 and
M7 at 0.144 um a pair, which takes 30.1 um, and the spine's cells (about
35,000 after synthesis, chapter 8) need well under half of that, so the
pin field sets the spine at 30.13 um. The outline follows from the
partition outline as listed below. Top run 5, on the netlists of commit
3dcf8f0, has a die of 443.988 x 619.920 um.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Direction
     - Derivation
     - Plan estimate (um)
     - Top run 4 (um)
   * - Width
     - 2.16 + partition + 30.13 (spine) + partition + 2.16
     - 322.2
     - 469.908
   * - Height
     - 2.16 + pair offset + partition height + 2.16
     - 447.1
     - 671.76

At mid-height the spine carries northwards the input words and self-test
operations of the north pair and the result words of the south pair,
about 830 wires. A 30 um spine has 833 tracks on M3, 625 on M5 and 468 on
M7, so these wires need about 43% of the vertical tracks. No signal
crosses the channel between the north and south partitions, because every
partition pin faces the spine.

12.3 Clock tree and gating
==========================

The clock enters at the south edge and runs up the spine to the root clock
gates at its centre. Each partition's clock pin sits at mid-height on its
spine-side edge, so the four partition pins lie at equal distance from the
centre in both orientations. A partition's gate closes when it has no tone
in flight, no credit outstanding and no self-test running, and when
``gate_en`` allows it. The idle power (clocks on, no tones) must stay within
15% of the standard-cell power of the full-rate data pass. The workload
bench run gives the activity of both windows.

12.4 Power grid and IR drop
===========================

The static IR-drop check runs at the typical corner (0.7 V), where 3% is
21 mV per rail. A partition is analysed alone with its M6 straps as ideal
supply pins, and the top from its bumps down to those pins, so the two
drops add. The limit is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - mV at 0.7 V
     - Path
   * - Partition
     - 1%
     - 7
     - M6 straps down to the cell rails
   * - Top
     - 2%
     - 14
     - Bumps through M9 and M8 and the via stacks to the partition straps

The top gets the larger share because its current is that of the whole
block and flows over the distance between bumps, 50 um in both
directions, while a partition's current flows only between its own
straps. Each bump is modelled as feed points along the M9 straps under its
16 um pad, because a single feed point per bump overstates the drop
(finding DR-6). Power is measured at placement to size the M8 and M9 mesh
before routing, and each macro is taken at 2 mW, an estimate. In placement
run 6 the partition's drop estimate at the typical corner, with the
timer's default activity, was 1.26% at its worst against the partition's
1% share (chapter 13, Power grid). No drop analysis of the top and no IR
sign-off run exist yet.

Partitions route on M1 to M6, and their M6 straps, every 4.32 um, are
their supply pins. The top routes signals on M1 to M7 and carries its mesh
on M8 (every 8.64 um) and M9. Because the pair offset is a multiple of
8.64 um, every M8 strap lies over a partition strap of its own net in all
four copies, and the mirror about the vertical axis leaves horizontal
straps in place. M7 straps over each partition join the two by via stacks.

==================
13. Physical plan
==================

.. include:: floorplan.rst
   :start-line: 3

=================
14. Verification
=================

.. include:: verification.rst
   :start-line: 3

================
15. Integration
================

.. include:: integration.rst
   :start-line: 3

==================
16. Design review
==================

.. include:: design_review.rst
   :start-line: 3

===============
17. References
===============

.. [RLS] Y. Yokoyama, M. Kim and H. Arai, "FPGA implementation of RLS
   systolic array", section 2 (boundary and internal cells).

.. [SRF] W. M. Gentleman, "Least squares computations by Givens
   transformations without square roots", Journal of the Institute of
   Mathematics and its Applications, 12 (1973), pp. 329-336.

.. [SQRD] D. Wubben, R. Bohnke, J. Rinas, V. Kuhn and K.-D. Kammeyer,
   "Efficient algorithm for decoding layered space-time codes",
   Electronics Letters, 37 (22), 2001, pp. 1348-1350.

