=========================================
Alcyone-QRD interface specification
=========================================

Alcyone-QRD takes channel matrices and receive vectors of one 160 MHz
segment of 2,048 tones on a 256-bit input stream and returns the
triangular factor R of each tone and the rotated receive vectors on a
256-bit output stream. A byte-wide register ring on its own clock carries
configuration and self-test status. This document gives every port and
register of the top level ``alcyone_top`` and of the hardened partition
``alcyone_part``, and the outcome wherever two requests meet on one
resource.

1. Top-level ports
==================

The top-level ports are listed below. Every port except the two clocks
and the two resets is timed against the clock named in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 851 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``in_data``
     - in
     - 256
     - clk
     - south
     - Input beat (section 2)
   * - ``in_kind``
     - in
     - 1
     - clk
     - south
     - 0 for a channel beat, 1 for a data beat
   * - ``in_first``
     - in
     - 1
     - clk
     - south
     - First beat of a channel pass or of a data symbol
   * - ``in_valid``
     - in
     - 1
     - clk
     - south
     - Beat offered
   * - ``in_ready``
     - out
     - 1
     - clk
     - south
     - Beat accepted when high with ``in_valid``
   * - ``out_data``
     - out
     - 256
     - clk
     - north
     - Output beat (section 3)
   * - ``out_side``
     - out
     - 24
     - clk
     - north
     - Output sideband (section 3)
   * - ``out_valid``
     - out
     - 1
     - clk
     - north
     - Beat offered
   * - ``out_ready``
     - in
     - 1
     - clk
     - north
     - Detector takes the beat
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - Ring clock, 4 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - south
     - Ring bytes in (section 5)
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - south
     - Ring bytes out
   * - ``scan_en``
     - in
     - 1
     - clk
     - south
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - south
     - Test mode: clock gates open, resets held by scan
   * - ``scan_in``
     - in
     - 54
     - clk
     - south
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 54
     - clk
     - south
     - Scan chain outputs

A transfer takes place on a rising edge of the port's clock at which
valid and ready are both high. ``in_valid`` and ``out_valid`` never wait
for ready, and a beat that is offered stays unchanged until it is taken.

2. Input stream
===============

2.1 Beat layout
---------------

An input beat holds eight complex samples of 32 bits. Sample ``s`` lies in
``in_data[32*s +: 32]`` with the in-phase part in the lower 16 bits and
the quadrature part in the upper 16 bits, both in two's complement with a
full scale of 1.0 (1 LSB is 2^-15).

The samples of the two beat kinds are placed as follows.

.. list-table::
   :header-rows: 1

   * - Beat
     - Sample ``s = 4*c + r``
   * - Channel beat, first of a tone
     - ``H[r][c]``, columns 0 and 1
   * - Channel beat, second of a tone
     - ``H[r][c + 2]``, columns 2 and 3
   * - Data beat ``m``
     - ``y[r]`` of tone ``2*m + c``

2.2 Passes and symbols
----------------------

A channel pass is 4,096 channel beats, two for each tone from 0 to 2,047
in order. A data symbol is 1,024 data beats for tones 0 to 2,047 in pairs.
``in_first`` is high on the first beat of each pass and of each symbol and
low on every other beat. A beat with ``in_first`` high restarts the tone
count at 0 and sets the kind of the pass or symbol that it opens.

The block keeps one flag, the channel set, which is cleared by a core
reset, by the first beat of a channel pass and by the end of a self-test,
and set when the last beat of a channel pass is accepted. Beats are
accepted and discarded, with no output, in these cases:

- every beat after a core reset up to the first beat with ``in_first``
  high;
- every data beat while the channel set is clear;
- every beat whose kind differs from that of the pass or symbol it
  belongs to;
- every beat without ``in_first`` that follows the last beat of a pass or
  symbol.

A data symbol is rotated with the records of the last complete channel
pass.

2.3 Flow control
----------------

``in_ready`` is low in these cases:

- from the first ``clk`` edge after ``rst_n`` falls until its release has
  reached every partition. A beat taken at that edge is lost with the
  reset;
- while the target partitions of the offered beat have no output credit
  (section 4.3);
- for at most two cycles at the start of a data symbol, and for one cycle
  two beats after an input pause inside one, while a vector waits for the
  vector grid of its partition;
- inside a channel pass, for one cycle two beats after a half 1 that is
  not taken in the cycle after its half 0;
- after the last beat of a channel pass, until every R beat of the pass
  has left the partitions (the drain rule) or a channel beat with
  ``in_first`` high is offered. A beat that waits is not accepted;
- from a self-test request until the self-test has finished.

A channel beat with ``in_first`` high ends the drain wait and is taken in
the third cycle in which it is offered. The first beat of a pass offered
right behind a pass is therefore taken at the third edge after the last
beat of that pass, with ``in_ready`` low for two cycles. The pass ends
within its target behind any pass: one taken at one beat per cycle, or
one whose input paused, however often, held a discarded beat or was held
by back-pressure (specification, section 6.3). Any other beat
waits for the drain. A channel beat without ``in_first`` is then taken and
discarded (section 2.2), and the data beat behind it is taken in the next
cycle. A pass that follows data is taken at the full rate from the cycle
after the last data beat.

``in_ready`` is driven by a register, gated by the core reset, and depends
on no input port in the same cycle.

The input never waits for ``out_ready`` directly. Back-pressure from the
detector fills the output credits, and only then lowers ``in_ready``.

3. Output stream
================

3.1 Beat layout
---------------

An R beat holds the factor of one tone as sixteen 16-bit values. Value
``v`` lies in ``out_data[16*v +: 16]`` in the order below.

.. list-table::
   :header-rows: 1

   * - Values
     - Content
   * - 0 to 3
     - ``r00``, ``r11``, ``r22``, ``r33`` (real)
   * - 4, 5
     - ``r01`` in-phase, quadrature
   * - 6, 7
     - ``r02``
   * - 8, 9
     - ``r03``
   * - 10, 11
     - ``r12``
   * - 12, 13
     - ``r13``
   * - 14, 15
     - ``r23``

A vector beat holds the rotated vectors ``z = Q^H y`` of two tones as
eight complex samples, placed as in an input data beat (sample ``4*c + r``
is ``z[r]`` of tone ``2*m + c``).

R and z are given at a fixed scale of 2^-2 against the input samples, so
an output value of 1 LSB is 2^-13 of input full scale, rounded to nearest
and saturated to 16 bits. R is the factor of ``H P``, where the column
permutation ``P`` puts the least-energy column first, and ``H P = Q R``
with a real non-negative diagonal.

3.2 Sideband
------------

The sideband fields are listed below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 10:0
     - tone
     - Tone of an R beat, or the even tone ``2*m`` of a vector beat
   * - 11
     - kind
     - 0 for an R beat, 1 for a vector beat
   * - 16:12
     - order
     - Column order code on an R beat, 0 on a vector beat
   * - 17
     - first
     - 1 on the beat that carries tone 0
   * - 23:18
     -
     - 0

The column order code is the lexicographic rank (0 to 23) of the
permutation ``(p0, p1, p2, p3)``, where column ``k`` of ``H P`` is column
``pk`` of ``H``. It is ``6*a0 + 2*a1 + a2``, where ``ai`` counts the
entries after position ``i`` that are smaller than ``pi``. The identity
has code 0 and ``(3, 2, 1, 0)`` has code 23.

3.3 Order and latency
---------------------

Results leave in tone order within each pass or symbol. Every R beat of a
channel pass leaves before the first vector beat that follows it, and
every vector beat before the first R beat of a later channel pass. A
vector beat leaves at most 40 cycles after the acceptance of its input
beat, provided ``out_ready`` has been high since the block last held no
result.

4. Partition ports
==================

4.1 Port list
-------------

The partition ``alcyone_part`` is one netlist placed four times. Every
functional port is registered inside the partition, and driven from or
captured into a register in the spine. Its ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Gated core clock from the spine
   * - ``rst``
     - in
     - 1
     - clk
     - Synchronous core reset, active high
   * - ``in_valid``
     - in
     - 1
     - clk
     - Input word present
   * - ``in_kind``
     - in
     - 1
     - clk
     - 0 for a channel half-matrix, 1 for a receive vector
   * - ``in_half``
     - in
     - 1
     - clk
     - Which half of a matrix (0 for columns 0 and 1)
   * - ``in_tone``
     - in
     - 11
     - clk
     - Tone of the word
   * - ``in_data``
     - in
     - 256
     - clk
     - Half-matrix as an input channel beat, or ``y`` in bits 127:0
   * - ``out_valid``
     - out
     - 1
     - clk
     - Result word present
   * - ``out_kind``
     - out
     - 1
     - clk
     - 0 for R, 1 for a rotated vector
   * - ``out_tone``
     - out
     - 11
     - clk
     - Tone of the result
   * - ``out_order``
     - out
     - 5
     - clk
     - Column order code of an R result
   * - ``out_data``
     - out
     - 256
     - clk
     - R as an output R beat, or ``z`` in bits 127:0
   * - ``out_ready``
     - in
     - 1
     - clk
     - The spine can take result words
   * - ``bist_mode``
     - in
     - 1
     - clk
     - Collars in self-test position
   * - ``bist_clear``
     - in
     - 1
     - clk
     - Clear the sticky fail flags
   * - ``bist_valid``
     - in
     - 1
     - clk
     - A march operation this cycle
   * - ``bist_write``
     - in
     - 1
     - clk
     - 1 to write, 0 to read and compare
   * - ``bist_addr``
     - in
     - 8
     - clk
     - Address for all six macros
   * - ``bist_pattern``
     - in
     - 2
     - clk
     - Bit 0 background, bit 1 inverted
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock
   * - ``ring_rst``
     - in
     - 1
     - ring_clk
     - Synchronous ring reset, active high
   * - ``ring_id``
     - in
     - 3
     - static
     - Node number of this copy on the ring
   * - ``ring_in``
     - in
     - 8
     - ring_clk
     - Ring bytes in
   * - ``ring_out``
     - out
     - 8
     - ring_clk
     - Ring bytes out
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - clk
     - Test mode
   * - ``scan_in``
     - in
     - 12
     - clk
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - clk
     - Scan chain outputs

4.2 Input words
---------------

A matrix arrives as two words of the same tone, half 0 and then half 1,
at least one cycle apart and at most eight. A receive vector arrives as
one word. A partition takes a matrix every 8 cycles and a vector every 2
cycles at most. The partition never stalls and has no ready output. The
spine sends a word only against a credit (section 4.3). It sends a vector
only once every R word of the preceding matrices has left the partition,
and a matrix at least 2 cycles after the last vector. The partition hands
its lanes to a matrix only in the cycle before the matrix's first lane
operation, so it never holds matrices and vectors in its lanes at the
same time.

The record of a tone lies at partition index ``i = tone >> 2`` (0 to 511),
in bank ``i[8]`` at address ``i[7:0]``. A matrix writes the record of its
tone, and a vector reads it.

4.3 Result words and credits
----------------------------

Each finished tone puts one result word into the partition's output
queue of 24 words. The partition sends the oldest word, one a cycle, while
the registered copy of ``out_ready`` is high. The spine holds a credit
count for each partition, which starts at 24 after reset, falls by one
for each tone sent to the partition and rises by one for each result word
received. The queue therefore never overflows. After the spine lowers
``out_ready`` the partition sends at most two more words.

4.4 Self-test port
------------------

While ``bist_mode`` is high the collar of each macro selects the
self-test inputs. An operation with ``bist_valid`` high writes, or reads
and compares, the same address of all six macros. The data word is the
background (bit 0 of ``bist_pattern``: 0 for all zeros, 1 for the
checkerboard in which bit ``j`` equals ``j mod 2``), inverted when bit 1
is set. A read is compared at the capture register of each macro, and a
mismatch sets that macro's sticky fail flag. ``bist_clear`` clears the six
flags. Macro ``3*bank + slice`` reports in bit ``3*bank + slice`` of the
partition's ring register.

5. Register ring
================

5.1 Protocol
------------

The ring carries one byte per ``ring_clk`` cycle. It runs from
``ring_in`` through the spine's node 0, then the partitions in the order
south-west (node 1), north-west (node 2), north-east (node 3) and
south-east (node 4), and back through the spine to ``ring_out``. The idle
byte is 0x00. A command is two consecutive bytes.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - Command
     - 7
     - 1, start of a command
   * -
     - 6
     - 1 to write, 0 to read
   * -
     - 5:3
     - Node
   * -
     - 2:0
     - Register
   * - Data
     - 7:0
     - Write data, or the read value filled in by the addressed node

The byte that follows a command byte is always its data byte, whatever its
bit 7. Every node delays the stream by one cycle and the spine adds one
more at the tail, so a command comes back at ``ring_out`` six cycles after
it entered, with the read value in its data byte. Reads of an unmapped
register return 0, and writes to it or to a read-only register are
ignored.

5.2 Registers
-------------

The spine's registers at node 0 are listed below.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - CTRL
     - rw
     - 0x02
     - Bit 0 ``bist_start``, bit 1 ``gate_en``. Bits 7:2 read 0, and
       writes to them are ignored.
   * - 1
     - STATUS
     - ro
     - 0x00
     - Bit 0 ``bist_done``, bit 1 ``bist_busy``, bit 3 ``core_ready``
   * - 2
     - BIST_CYCLES_LO
     - ro
     - 0x00
     - Bits 7:0 of the cycle count of the last self-test
   * - 3
     - BIST_CYCLES_HI
     - ro
     - 0x00
     - Bits 15:8 of that count

Each partition has one register at its node.

.. list-table::
   :header-rows: 1

   * - Reg
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - FAIL
     - ro
     - 0x00
     - Bits 5:0 sticky fail flag of macro ``3*bank + slice``

A write that raises ``bist_start`` starts a self-test only while STATUS
shows ``core_ready`` set and ``bist_busy`` clear. Any other raise starts
nothing and is not kept, so software writes 0 and then 1 again. CTRL reads
back what was written in either case. The core sees an accepted raise two
``clk`` edges after CTRL changes, and the test starts at that edge. The
core's edge detector leaves reset at 1, so a bit that is already set when
a core reset ends starts nothing. ``gate_en`` lets the partition clock
gates close when a partition is idle. Its changes reach the core through
a synchronizer within four core cycles and never alter a result.

STATUS takes the values below while ``core_ready`` reads 1. While it reads
0, bits 0 and 1 have no meaning.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - STATUS
     - State
   * - 0x08
     - No self-test has run since the last core reset, or that reset
       stopped the test.
   * - 0x0A
     - ``bist_busy``. From the write that raises ``bist_start`` until the
       end of the test has crossed to the ring.
   * - 0x09
     - ``bist_done``. The last test has ended, until the next accepted
       raise.

0x0B is never read. When the command byte of an accepted raise is sampled
at ring edge ``c``, CTRL changes at edge ``c + 2``, and a STATUS read in the
next command returns 0x0A. The cycle counts and the fail flags hold from
the end of a test until the next start. They are read in the commands
after the STATUS read that shows ``bist_done``, at least two ring cycles
later, by which time every bit has crossed.

6. Self-test
============

A self-test runs March C- with two data backgrounds over all 24 macros at
once. On a start the spine lowers ``in_ready``, waits until every
partition has returned all its results, and then runs the march.
``in_ready`` rises again one cycle after ``bist_done`` is set. The cycle
count runs from the start edge to ``bist_done`` and is ``5,134 + D``,
where ``D`` is the number of cycles that the start waits for the
partitions to drain, at least 1. The count saturates at 0xFFFF. When the
self-test ends the channel set is cleared, so data beats are discarded
until a new channel pass is complete. Section 9 gives the outcome of a
start in mid-traffic and of every other request that meets a self-test.

7. Resets
=========

7.1 Core reset
--------------

A core reset alone clears the datapath, the pass state, the channel set,
the output queues, the credits and the self-test state, and holds
``in_ready`` and ``out_valid`` low until its release has reached every
partition. ``in_ready`` is low from the first ``clk`` edge after ``rst_n``
falls (section 2.3). Every partition clock gate opens one edge after the
core reset synchronizer asserts, which is one edge ahead of any partition
reset register, and stays open for the depth of the reset distribution
after release, so the synchronous resets reach every register. The spine's
core logic and merge stay in reset until the partition reset registers
have fallen, so a pulse on ``rst_n`` that spans no rising edge of ``clk``
gives the same complete reset as a long one. The ring's configuration
keeps its value through a core reset.

The release is listed below in rising edges of ``clk``, counted from the
first edge at which the synchronizer samples ``rst_n`` high (edge 1), which
for a pulse between two edges is the first edge after it. The count
assumes that ``rst_n`` rises at least a recovery time ahead of that edge.
Otherwise every event moves one edge later.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 2
     - The core reset synchronizer releases.
   * - 3
     - The partition reset trunk falls, and the release count starts.
   * - 4
     - ``rst`` of every partition falls. A partition takes an input word
       from the next edge on.
   * - 5
     - The spine's core logic and the merge leave reset, and the
       partition's own reset register falls.
   * - 11
     - ``core_ready`` is set. It reaches STATUS through the ring's
       synchronizer.
   * - 12
     - ``in_ready`` rises, and the clock gates leave the reset override
       and follow their enables.
   * - 13
     - First transfer. A beat offered with ``in_valid`` high is taken at
       this edge, and ``in_ready`` is low at every earlier edge.

The first beat taken after a core reset is classified like any other, so
it counts only if it has ``in_first`` high (section 2.2). ``out_valid``
stays low until the first result, and ``out_ready`` may take any value
from the release on.

7.2 Ring reset
--------------

A ring reset alone clears the ring registers and the ring pipeline, and
``ring_out`` is 0x00 from the second ``ring_clk`` edge after ``ring_rst_n``
falls until the release has passed the spine. The core sees ``gate_en``
return to 1 through its synchronizer, and ``bist_start`` fall, which
starts nothing. Traffic on the core streams continues unchanged.

The release is counted in rising edges of ``ring_clk`` in the same way.
The synchronizer releases at edge 2, node 0, CTRL and the tail register
leave reset at edge 3, and ``ring_rst`` of every partition falls at
edge 4. A command whose command byte is sampled at ``ring_in`` at edge 4
or later is served by every node. A command sampled at edges 1 to 3 is
lost, and its data byte is replaced by 0x00, so it is never taken for a
command downstream. STATUS, the cycle counts and the FAIL registers pass
two-stage synchronizers that the ring reset clears, so a read of them in
the command sampled at edge 4 may return 0. From the next command on they
return the core's values.

8. Test modes
=============

In scan shift mode ``scan_en`` and ``test_mode`` are high and both clocks
run at 100 MHz. ``test_mode`` holds every clock gate open. Scan chain
``c`` of the top runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to
5 lie in the spine, and chains ``6 + 12*p`` to ``17 + 12*p`` in partition
``p``.

9. Requests that meet
=====================

The outcome of every pair of requests that can meet on one resource is
listed below with the testbench run that covers it. Runs are named as in
the verification plan (section 3, Runs). Where a request is said to take
effect when "the core sees" a ring bit, that is two ``clk`` edges after
the ring register changes, through the synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Requests
     - Outcome
     - Run
   * - Ring write to CTRL while STATUS shows ``bist_busy``
     - A rising ``bist_start`` starts nothing and is not kept. This holds
       also just after the core has ended the test, so a new test needs
       a STATUS read that shows ``bist_done`` first. A rise while STATUS
       shows ``bist_done`` starts a new test, whenever the 0 before it
       was written. A new ``gate_en`` reaches the core, but every gate
       stays open from the Open step to the Close step of the test. The
       running test and its count are unchanged.
     - overlaps, bist, unit testbench of the status crossing
   * - Ring write that raises ``bist_start`` while ``core_ready`` reads 0
     - Starts nothing and is not kept.
     - none (read from the RTL of the spine's ring node)
   * - Ring write to STATUS, a cycle count or FAIL while a self-test runs
     - Ignored, as at any other time.
     - overlaps
   * - Ring read while a self-test runs
     - From the write that raises ``bist_start``, STATUS reads 0x0A
       (section 5.2). The cycle counts hold the count of the previous
       test (0 after a core reset).
       FAIL shows the flags that the march has set so far and has no
       meaning before ``bist_done``.
     - overlaps
   * - Self-test start during a channel pass
     - ``in_ready`` falls two edges after the core sees ``bist_start``
       rise, so at most two more beats are taken. Every beat taken before
       then is processed and its R beat leaves. The march starts once all
       those results have left the partitions. A half 0 whose half 1 was
       not yet taken stays parked in the spine through the test. After
       ``bist_done`` the pass goes on where it stopped: its remaining beats
       are taken without ``in_first`` and give their R beats, but the pass
       does not set the channel set, so the data that follows is
       discarded until a complete new pass.
     - overlaps
   * - Self-test start during a data symbol
     - As for a channel pass. Every vector taken before ``in_ready`` fell
       leaves with its result, and the rest of the symbol is taken after
       the test and discarded, because the end of the test clears the
       channel set.
     - bist
   * - Self-test start during back-pressure (``out_ready`` low and
       ``in_ready`` low for want of credits)
     - The drain waits for the detector. The march starts only after
       ``out_ready`` has returned and every result has left the
       partitions, and ``D`` of section 6 grows by the wait. As in a
       channel pass, at most two beats are taken after the core sees the
       start, and none after that until ``bist_done``.
     - overlaps
   * - Core reset and ring reset together
     - Each acts as it does alone (section 7), and the two releases may
       come in either order.
     - every run (both released together at power-up), ring_reset and
       the core reset runs (each released with the other domain running)
   * - Ring write to a register and a read of it in the next command
     - The read returns the new value, because the node takes the write
       while the next command's byte is in its first cycle.
     - unit testbench of the ring node (back-to-back traffic against a
       register model)
   * - Core reset during a self-test
     - The test stops at once. ``bist_done`` and ``bist_busy`` read 0, the
       cycle counts and the fail flags are cleared, and the collars return
       to the functional inputs. A ``bist_start`` left at 1 starts nothing
       after the release (section 5.2). A start written just before the
       reset that the core has not yet taken is dropped, and STATUS shows
       no test busy once ``core_ready`` has read 0.
     - bist, unit testbench of the status crossing
   * - Ring reset during a channel pass
     - The streams go on unchanged. CTRL returns to 0x02, so a ``gate_en``
       of 0 returns to 1.
     - ring_reset
   * - Ring reset during a self-test
     - The test runs on to ``bist_done`` with its count unchanged. CTRL
       returns to 0x02, and the fall of ``bist_start`` starts nothing.
       STATUS shows the test busy again once the ring is out of reset
       (section 7.2), and its results are read as after any other test.
       A start written before that test ends is refused, so the
       integration guide's sequence, started then, reads the running
       test's results.
     - overlaps
   * - Data beat for a tone whose record the current channel pass
       rewrites
     - A vector taken before the first beat of the pass is rotated with
       the old record, because a partition reads a vector's record in the
       vector's first cycle and starts the pass's matrices after its last
       vector. A data beat offered after the first beat of the pass is
       discarded,
       because that beat clears the channel set. One without ``in_first``
       is of the wrong kind and leaves the pass's tone count alone, and
       one with ``in_first`` opens a symbol that is discarded and ends the
       pass.
     - channel_after_data, overlaps
   * - Channel pass that starts while vector words of the last symbol wait
       for ``out_ready``
     - The first channel beat is taken in the cycle after the last data
       beat, as at full rate, and the matrices are sent as the credits
       allow. Every vector beat leaves at ``out_`` before the first R beat,
       because the merge returns results in the order sent.
     - overlaps
   * - ``out_ready`` low while the drain gap after a channel pass runs
     - ``in_ready`` stays low for a data beat until every R word has left
       the partitions and the input slots are empty, which waits for
       ``out_ready``. The first data beat is then taken, and its latency
       counts from that cycle (section 3.3).
     - overlaps
   * - Channel beat without ``in_first`` right after a channel pass, and
       a data symbol behind it
     - The channel beat waits for the drain and is then taken and
       discarded. The first data beat is taken in the next cycle, and the
       symbol loses at most two cycles at its start (section 2.3).
     - data_after_channel
   * - Channel pass right after a data symbol
     - The first beat of the new pass is taken at the first edge after
       the last data beat, and the pass runs at the full rate.
     - channel_after_data, workload
   * - Channel pass right after a channel pass
     - The first beat of the new pass is taken at the third edge after
       the last beat of the previous pass, and the pass ends within its
       target of 4,230 cycles (specification, section 6.3), also behind
       a pass whose input paused.
     - pass_after_pass, workload

Every reset run (``reset_channel``, ``reset_data``, ``ring_reset``) ends
with a transfer offered in the first cycle after that reset's release and
fails if it is not taken then, and so does each reset scenario within
them.
They pass on the RTL in the bench check and on both netlists in the
gate-level check of the sign-off runs that the README names, and in the
four-state simulator (``make test-bench4``).
