=====
Spine
=====

The spine joins the two streams to the four partitions. It holds the input
register at the south edge, the tap register that stripes words to the
partitions, one station at mid-height, the receive buffers and the merge
below the output register at the north edge, the credit counters, the
self-test controller, the reset synchronizers, the root clock gates and
the head and tail of the register ring. Every spine flop runs on ``clk``
or ``ring_clk`` without gating.

8.1 Pipeline
============

An accepted beat enters one of two input slots. The beat at the head of
the slots is classified against the pass state and either discarded, parked
as half 0 of a matrix, or sent. A send loads the tap register, which drives
the south partitions directly and the north partitions through the input
station. Results of the south partitions pass a return station at
mid-height, so a word of either pair reaches the receive buffers after the
same number of spine registers. The merge takes words from the receive
buffers in the order in which their tones were sent and loads the output
register.

The registers that a vector passes are listed below, counted in clock
edges from the edge that accepts its beat. ``P`` is the partition's own
count from its input register to its output register.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Register
     - South pair
     - North pair
   * - Input slot (acceptance)
     - 0
     - 0
   * - Tap register
     - 1
     - 1
   * - Input station
     -
     - 2
   * - Partition input register
     - 2
     - 3
   * - Partition output register
     - 2 + P
     - 3 + P
   * - Return station
     - 3 + P
     -
   * - Receive buffer
     - 4 + P
     - 4 + P
   * - Output register (``out_valid``)
     - 5 + P
     - 5 + P
   * - Transfer with ``out_ready`` high
     - 6 + P
     - 6 + P

The spine therefore adds six cycles to the partition's count. With the
behavioural partition of the spine testbench (``P = 31``, a 30-cycle
pipeline and the queue's bypass into its output register) the vector
latency is 37 cycles against the limit of 40.

A beat of the other kind than its pass is discarded and takes no place in
the pass, so the tone count and a parked half 0 stay as they were. A beat
that follows the end of a pass without ``in_first`` is discarded too.

The two halves of a matrix reach the partition on consecutive cycles
however long the estimator stalls between them. In normal operation half 0
is sent from its slot in the cycle in which half 1 is accepted at the port,
and half 1 is sent from its slot in the next cycle. Half 1 therefore passes
the same registers as a vector beat, and the spine adds the same latency to
both. When half 1 is not offered in that cycle, half 0 is parked in a hold
register and is sent once half 1 stands at the head of the slots, with
half 1 following one cycle later. A matrix whose half 0 or half 1 is
discarded is not sent at all.

8.2 Striping
============

The tap register carries one 256-bit word, the tone bits 10 to 2, bits 1
and 0 of each partition's tone and one valid bit per partition. Tone ``t``
of a channel pass goes to partition ``(t + r) mod 4``, where ``r`` is the
pass's rotation, and data beat ``m`` to partitions ``(2m + r) mod 4`` for
its lower vector and ``(2m + 1 + r) mod 4`` for its upper one, with the
rotation of the last pass. Bits 1 and 0 of partition ``p``'s ``in_tone``
are therefore ``(p - r) mod 4``, registered in the tap for each partition.
An even partition takes the beat as it is, and an odd partition takes a
copy in which bits 127 to 0 carry the other half of a data beat. With an
even rotation that half is the upper vector; with an odd one the tap
swaps the two vectors, so that each partition finds its ``y`` in bits 127
to 0.

The rotation is chosen by the first matrix of each pass, in the cycle in
which its half 0 is sent, early or from the hold. Each partition starts a
matrix in the first cycle that the matrices in flight there leave free,
by a vector of barred cycles (datapath, section 7.4). The spine keeps, per
partition, ``matrix_block`` and ``matrix_wait``, an exact copy of that
vector and of the partition's waiting flag shifted to the send cycle,
updated by the same rule from the package's set ``MATRIX_BLOCK``. From
the copy one cycle on, with a waiting matrix started in its first free
cycle, it scores each of the four first partitions: at one beat per cycle
matrix ``k`` of a round of four leaves ``2k`` cycles after the first, so
the score is the largest ``2k`` plus the wait for the first free cycle
over the four partitions, and 15 where the 8-cycle spacing of a
partition would stall the send. The lowest score wins, the lowest
partition on a tie (``first_part``, registered a cycle ahead), so idle
partitions give partition 0, as from reset. Behind a full-rate pass the
winner's slot falls in the cycle of the new half 1 or one cycle after
it, and the pass's other matrices follow round the partitions on their
slots. Behind a pass whose input paused, however often, each
partition's starts lag its arrivals by at most 1 cycle, and the pass
behind starts on the earliest free cycles (specification, section 6.3).
The rotation, the two pair masks of even and odd data beats
and the vector swap are registers that load with the first matrix. In
RTL simulation ``tb/grid_copy_check.sv`` compares the copy with each
partition's own vector and flag at every arrival.

The spine never sends two matrices to one partition less than 8 cycles
apart, nor any word less than 2 cycles after a vector to the same
partition. It sends a vector only in a cycle in which the vector starts
at once on the partition's 2-cycle data grid. For this it keeps, per
partition, ``grid_age``, a copy of the partition's vector age count
shifted to the send cycle, which saturates at ``VECTOR_AGE_MAX`` = 32 as
the partition's count does. The partition then never waits for its grid.

Data beats alternate between the pairs, here the two partitions of even
beats and the two of odd beats, and a vector held for its own grid also
holds the other pair's vector behind it. Grids of the two pairs
in one phase would take a symbol at half the rate, so a vector that
restarts an idle grid is sent only in a cycle in which the grid of the
partition at the same position in the other pair (``p ^ 2``) is idle or
off its own grid (``phase_free``). The two running grids then stay in
opposite phases, and every beat of a symbol at the full rate finds its
grid free. ``phase_free`` is formed from the grid copies and the vector
sent in the current cycle, and joins the credit and spacing checks in the
register ``vector_ok``. A restart waits at most one cycle for it. The
first beat of a symbol right behind a symbol of odd length goes to the
same pair as the last beat, and waits one cycle for the 2-cycle spacing.
Within a symbol at one beat
per cycle the stream meets these conditions by itself, so the checks
delay a word only in the first cycles of a symbol and after a pass or
symbol that restarts in mid-course.

8.3 Merge
=========

Every send of a matrix (at its half 0) or of a vector beat pushes one unit
into the order buffer, which names the partition of an ``R`` unit or the
partition of the lower vector of a vector unit, whose upper vector is in
the next partition, mod 4. The merge takes the oldest unit and waits until
its word, or both words of the vector beat, stand at the head of the
receive buffers. In normal operation this gives a fixed interleave, the
partitions in turn from the pass's rotation for ``R`` beats and the two
pairs in turn for vector beats.
Because the order is recorded as sent, tones that were discarded and
passes that restarted keep their place without further rules.

The buffers are sized as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Buffer
     - Entries
     - Bound
   * - Receive buffer, per partition
     - 6
     - ``out_ready`` margin of 4 words
   * - Order buffer
     - 128
     - 4 x (24 credits + 6 buffered words) = 120 units
   * - Input slots
     - 2
     - One beat taken while the head waits

A vector beat is formed from the named partition's word in bits 127 to 0
and the next partition's word in bits 255 to 128. The sideband takes the
tone and order of the source word, and the first flag is set on tone 0.

The oldest unit waits in a next register ahead of the unit register, so
the unit register loads from three flops and not from the order buffer's
read mux. Because the words of a unit reach the receive buffers at least
four cycles after the unit is pushed, this register adds no latency. The
unit register holds its selects one-hot, and so does the read pointer of
each receive buffer. Both have one copy for each 32-bit slice of the beat
and one for the sideband, as has the skid flag that selects between the
skid register and the merge. No select bit therefore drives more than one
slice of the 256-bit mux, and each copy can be placed beside its slice.

8.4 Flow control and credits
============================

Each partition has a credit counter that starts at 24, falls when a vector
or half 1 of a matrix is sent to it, and rises one cycle after its result
word enters a receive buffer. No other word can be sent in the cycle of a
half 1, so the matrix spacing count starts one lower to keep the 8-cycle
spacing. A word is sent only against a credit, so the partition's
queue never overflows.

The spine drives ``out_ready`` of a partition from a register that is high
while the words in that receive buffer and in its return station, plus 4,
fit the buffer. The 4 cover the word in the partition's output register,
the two that its registered ready still lets out, and the one decided in
the cycle in which the spine's register falls.

``in_ready`` is the register ``ready_q``, gated low by the spine's core
reset. It cannot answer the credits of the beat on offer in the same
cycle. It falls when both input slots may be full after the next edge,
after the last beat of a channel pass (section 8.5), and from a self-test
request to the end of the test. A beat whose partitions have no credit is
therefore taken into a free slot and waits there, and ``in_ready`` falls
at most two beats after the credits run out. The core reset holds
``in_ready`` low from the first edge after ``rst_n`` falls, one edge
before it clears ``ready_q``.

8.5 Drain rule
==============

The port keeps its own count of the beats it has taken. In a cycle in
which it may take the last beat of a channel pass, it lowers ``ready_q``
for the next cycle. Once that beat is taken, ``ready_q`` stays low until
every credit is home and the input is empty, or until the registered copy
of the port shows a channel beat with ``in_first`` on offer
(``offered_first``). A data beat waits without being accepted, because its
latency counts from acceptance. The first beat of a pass offered right
behind a pass is therefore taken at the third edge after the last beat of
the previous pass, with ``ready_q`` low for two cycles; its first matrix
then goes to the partition whose grid slot comes next (section 8.2). A
channel beat
without ``in_first`` opens no pass and does not end the wait, so it is
taken after the drain and discarded. The send decision keeps its own
check, ``drain_data_ok``, so that after a channel pass a vector leaves the
input slots only once every credit is home.

A channel pass that follows data is taken and sent at the full rate. A
matrix may follow the last vector to its partition 2 cycles after it,
because the partition hands its lanes to a matrix only in the cycle
before its first lane operation (datapath chapter, section 7.6). The
merge returns the results in the order sent, so every vector beat still
leaves before the first ``R`` beat.

In the spine testbench, with a 100-cycle channel and a 30-cycle vector
partition, 107 cycles passed between the last channel beat and the first
data beat, and the channel pass took 4,203 cycles from its first beat to
its last ``R``. The last matrix took 107 cycles from its half 1 to its
``R``, which is the partition's 100 plus the 7 that a vector beat spends in
the spine, and the testbench fails a pass in which it takes longer. Its
behavioural partition fails a matrix that arrives less than 2 cycles
after a vector.

8.6 Self-test
=============

A rising edge of ``bist_start`` at the output of its synchronizer starts
the sequence below. The edge register leaves reset at 1.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - State
     - Cycles
     - Action
   * - Start
     - 1
     - ``in_ready`` falls, ``bist_done`` is cleared, ``started`` is set
   * - Drain
     - 1 or more
     - Wait until every credit is home and the input holds no beat other
       than a parked half 0
   * - Open
     - 2
     - Root clock gates open
   * - Clear
     - 1
     - ``bist_mode`` and ``bist_clear`` high
   * - March
     - 5,120
     - One operation per cycle on ``bist_valid``, ``bist_write``,
       ``bist_addr`` and ``bist_pattern``
   * - Flush
     - 8
     - ``bist_mode`` held while the last compares finish in the partitions
   * - Close
     - 2
     - ``bist_mode`` low with the gates still open
   * - Done
     -
     - ``bist_done`` set, cycle count latched, channel set cleared

The march is March C- over the 256 addresses, ``up(w0) up(r0,w1)
up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, first with background 0 and
then with background 1. The value 1 is the background inverted, so an
operation carries ``bist_pattern = {inverted, background}``. All
``bist_`` ports are registers in the controller and reach every partition
in the next cycle.

The cycle count runs from the start edge to ``bist_done`` and is
``5,134 + D``, where ``D`` is the drain wait of at least one cycle. From an idle core the
count is 5,135, and the spine testbench and the bench run ``bist`` fail on
any other count there. A self-test that starts in mid-pass
lets the pass finish, but that pass cannot set the channel set.

8.7 Resets and clock gates
==========================

Each reset input has its own synchronizer. Their outputs feed the registered
resets below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reset
     - Registers after the synchronizer
   * - Spine core logic
     - 1, held while the trunk or a partition ``rst`` register is high
   * - Merge
     - 1 (its own register), held in the same way
   * - Partition ``rst``
     - 2 (trunk and one per partition)
   * - Spine ring logic
     - 1
   * - Partition ``ring_rst``
     - 2 (trunk and one per partition)

The spine's core and merge resets are the OR of the synchronizer output,
the trunk and the four partition reset registers. A pulse on ``rst_n``
that spans no clock edge is held by the synchronizer for two edges only,
and the spine would otherwise leave reset before the partitions enter it
and take their old result words. After a release the spine therefore
leaves reset one edge after the partitions' ``rst``, at the same edge as
the partition's own reset register.

A release counter clears with the core reset and counts 8 cycles after the
synchronizer releases. Until it has finished, every root clock gate is
forced open and ``in_ready`` stays low, which covers the two distribution
registers, one or two reset registers inside the partition and a margin.
The force is the synchronizer output OR the unfinished count, so the gates
open one edge after the reset is asserted, through the copy of the force
that is registered at the gates. In the spine testbench ``in_ready``
rose 10 cycles after the synchronizer released, and the beat on offer in
that cycle was taken.

Each partition clock has one gate at the spine centre, with two registers
placed beside it, the enable register and a copy of the reset force. The
gate is enabled when either register is high, and ``test_mode`` drives its
test enable. The enable register follows the partition's busy register in
the input port one cycle later, and is forced high during a self-test from
the open state to the close state and while ``gate_en`` is low. The busy
register is set while the partition holds a credit out, and for every
partition while a beat is taken at the port or waits in the input slots,
because the partition of a beat is known only after classification.

The busy term therefore passes two registers before it reaches the gate,
and it starts one cycle ahead of the earliest send. The timing of the
earliest word of a south partition is listed below, counted in clock
edges from the edge that accepts its beat.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Event
     - Edge
   * - Beat accepted, busy register set
     - 0
   * - Send decided, tap register loaded
     - 1
   * - Enable register set
     - 1
   * - First gated edge, partition input register loaded
     - 2

The gate thus opens exactly in time for a south partition and one cycle
early for a north partition. The credit term takes over in the cycle
after the send of a vector, or after half 1 of a matrix, and holds the
gate open until the result has left the partition. Half 1 stands in the
input slots until it is sent, so the busy term covers a matrix up to
then. The spine testbench checks at every edge that no word meets a
closed gate.

The copy of the reset force opens the gates one edge after the
synchronizer asserts, which is one edge ahead of the partition reset
registers. After release it holds the gates open for one cycle more than
the release count, and ``in_ready`` rises in the same cycle as before.

8.8 Register ring
=================

The spine's node 0 holds CTRL and returns STATUS and the two cycle-count
registers, all read from registers in the ring domain. A write that
raises ``bist_start`` sets the ring register ``start_request`` only while
STATUS shows ``core_ready`` set and no test busy, and a write of 0 clears
it. ``start_request`` crosses into the core in place of CTRL bit 0. From
the accepted write a second register, ``start_pending``, makes STATUS show
``bist_busy``. It clears when the crossed status shows the test running,
or when ``core_ready`` reads 0 because a core reset dropped the start.

The core's status code (``started`` and ``done``), ``core_ready`` and the
cycle count cross from the core through two-stage synchronizers, and
``start_request`` and ``gate_en`` cross into the core the same way, with
both core stages leaving reset at 1. STATUS bit 1 (``bist_busy``) is
``start_pending`` or a running test, and bit 0 (``bist_done``) an ended
test while ``start_pending`` is clear. A byte passes node 0, the four
partitions and the tail register, so a command returns at ``ring_out``
six ring cycles after it entered.

8.9 Implementation
==================

Synthesis of the spine at the slow corner, with the partitions as black
boxes, gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Result
     - 851 ps clock
     - 700 ps clock
   * - Cells
     - 36,031
     - 36,019
   * - Registers
     - 10,209
     - 10,209
   * - Worst slack by the layout estimate
     - met, 5 ps to spare
     - met, 4 ps to spare
   * - Merge unit (receive buffers, order buffer, output register)
     - 27,662 cells
     - 27,665 cells
   * - Input port
     - 4,242 cells
     - 4,230 cells

At 851 ps the latest path on the estimate is a partition's scan output
that passes the spine to a port, and the latest spine path runs from the
input slots to the pass state with 6 ps to spare. The run at 700 ps checks
the 150 ps margin. Its worst paths run from the receive buffers' read
selects to the output register, from the input slots to the pass position
and from the order buffer's read pointer to the next register. The port
terms of the early half 0 reach only the hold state and the tap valid
bits, with 12 ps to spare at 700 ps.

The one-hot selects and their copies add about 1,700 cells to the merge,
and the classification of both input slots about 300 to the input port.
The half 0 hold register is the only beat register of the input port
besides the slots and the tap, because half 1 is sent from its slot. The
receive buffers hold most of the spine's cells, so a spine of about 36,000
cells stands against the plan's estimate of 30,000.
