==========================================
Alcyone-QRD test logic and clock crossings
==========================================

Each partition holds six ``fakeram_256x128`` macros, and each macro sits in
a wrapper (``qrd_sram``) with its self-test collar and its capture register.
One self-test unit per partition (``qrd_bist_compare``) turns the march
operations broadcast by the spine into macro accesses and compares every
read. Configuration and results travel on the register ring, whose nodes
(``qrd_ring_node``) run on ``ring_clk``. The core side reaches the ring
registers through flop synchronizers (``qrd_sync``), and each clock domain
has its own reset synchronizer (``qrd_reset_sync``).

1. Memory collar
================

Every macro input other than ``clk`` passes through one AO22 gate, which
selects the functional or the self-test source:
``pin = (func & ~bist_mode) | (test & bist_mode)``. The gate is the kit
cell ``AO22x1_ASAP7_75t_R``, instantiated once per bit in
``qrd_collar_mux`` so that synthesis keeps it and the layout can hold it
with dont_touch. The complement of ``bist_mode`` is formed by one inverter
per wrapper, and synthesis may share it between wrappers.

The collar instances of one wrapper are listed below. Each bit is the cell
``g_bit[i].u_gate`` inside the named instance.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro pin
     - Bits
   * - ``u_collar_ce``
     - ``ce_in``
     - 1
   * - ``u_collar_we``
     - ``we_in``
     - 1
   * - ``u_collar_addr``
     - ``addr_in``
     - 8
   * - ``u_collar_wdata``
     - ``wd_in``
     - 128

Both sources of a collar must come from flops. The self-test side comes
from the registers of ``qrd_bist_compare`` (section 3), and the functional
side from the partition's factor-store registers. The read data
``rd_out`` pass to the ``rd_data`` port with no gate, so that the
functional read path carries no self-test logic.

The netlist check ``tests/unit/infra/collar_check.py`` traces these
paths. On the six wrappers and the self-test unit synthesized together at
the slow corner (top ``collar_harness``), it found all 828 collar gates
driven from flops through the flops' output inverters only, and each read
data bit reaching only ``rd_data`` and its own capture flop.

2. Capture register
===================

Each wrapper holds a 128-bit capture register beside the read pins. It
loads ``rd_out`` on the clock edge after every read (``ce_in`` high and
``we_in`` low at the macro pins), whichever collar position made the read,
and holds its value otherwise. A core reset clears it to zero. The read
flag is taken from the collar outputs, so it follows exactly what the
macro sampled.

The read timing is given below for a read sampled by the macro at edge
``E``.

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - ``E``
     - Macro samples address and control
   * - ``E`` + 218 ps
     - ``rd_out`` and ``rd_data`` carry the word
   * - ``E + 1``
     - Capture register loads the word

The capture register starts the factor delay line of the lanes, and the
self-test compare reads it. Its load enable and synchronous reset form
the only logic between ``rd_out`` and the capture flops.

3. Self-test compare
====================

3.1 Operation issue
-------------------

The unit takes the registered partition ports ``bist_mode``,
``bist_clear``, ``bist_valid``, ``bist_write``, ``bist_addr`` and
``bist_pattern``, and drives the self-test side of all six collars from
its own registers (``collar_ce``, ``collar_we``, ``collar_addr`` and
``collar_wdata``). The data word is expanded from ``bist_pattern`` before
these registers, so each macro pin sees the collar gate as the only gate
after a flop.

The data word for each pattern value is given below.

.. list-table::
   :header-rows: 1

   * - ``bist_pattern``
     - Word
     - Hex
   * - 00
     - All zeros
     - ``0x0000...0000``
   * - 01
     - Checkerboard, bit ``j`` equals ``j mod 2``
     - ``0xAAAA...AAAA``
   * - 10
     - All ones
     - ``0xFFFF...FFFF``
   * - 11
     - Inverted checkerboard
     - ``0x5555...5555``

The even bits of the word are all equal, and so are the odd bits. In a
standalone run synthesis merged the 128 write-data flops into two, each
driving 384 collar inputs, so the layout must buffer those two nets unless
the synthesis script keeps every register.

3.2 Compare pipeline
--------------------

A read is compared at the capture register of each macro, against the
expected word carried through the same number of stages. The stages are
listed below, with cycle ``n`` the cycle in which the operation is present
at the unit's inputs.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Operation registers
     - Macro and capture
     - Compare
   * - ``n``
     - Loaded at the end
     -
     - Read flag formed from ``bist_mode``, ``bist_valid`` and ``bist_write``
   * - ``n + 1``
     - Drive the collars
     - Macro samples at the end
     - Read flag, stage 1
   * - ``n + 2``
     -
     - ``rd_out`` valid, capture loads at the end
     - Read flag and expected word, stage 2
   * - ``n + 3``
     -
     - Capture register holds the word
     - Compared, fail flag set at the end
   * - ``n + 4``
     -
     -
     - ``fail`` shows the result

A mismatch in any of the 128 bits sets the sticky flag ``fail[m]`` of
macro ``m``. The flags stay set until ``bist_clear`` or a core reset, and
a clear takes priority over a mismatch in the same cycle. The controller
must wait at least four cycles after the last read reaches the unit before
it raises ``bist_done``.

``bist_mode`` must be high from the first operation at the unit's inputs
until three cycles after the last, because the collars switch on the same
registered ``bist_mode`` one cycle ahead of the operation and the read
flag samples it in cycle ``n``. Reads with ``bist_mode`` low are never
compared.

3.3 Macro model
---------------

The testbenches use their own model of the macro, because the kit's
model ORs a write into the old word. The model replaces the word on a
write, returns the old word on a read during a write, and keeps ``rd_out``
while ``ce_in`` is low. A read bit can be held stuck through the variables
of package ``qrd_fault_pkg`` listed below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``fault_enable``
     - 0
     - Fault active
   * - ``fault_path``
     - empty
     - Hierarchical name of the macro instance, as printed by ``%m``
   * - ``fault_bit``
     - 0
     - Read data bit
   * - ``fault_value``
     - 1
     - Value the bit is stuck at

The unit testbench runs March C- over both backgrounds on six wrappers,
and finds a bit stuck at 1 and a bit stuck at 0 in the right macros only.

4. Register ring node
=====================

4.1 Byte stage
--------------

A node delays the ring by one ``ring_clk`` cycle. It frames the stream
itself: a byte with bit 7 set is a command unless it follows a command,
in which case it is that command's data byte. A command whose node field
equals ``node_id`` is served by this node, and every other byte passes
unchanged.

The timing of a command entering the node in cycle ``k`` is given below.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``ring_in``
     - Node
   * - ``k``
     - Command byte
     - Register number loaded into ``reg_addr`` at the end
   * - ``k + 1``
     - Data byte
     - ``ring_out`` shows the command. A read replaces the data byte by ``reg_rdata`` at the end
   * - ``k + 2``
     - Next command or idle
     - ``ring_out`` shows the data byte. A write raises ``reg_write`` for this cycle with ``reg_wdata``

The owner decodes ``reg_addr`` into ``reg_rdata`` without a register, and
returns 0 for an unmapped register. It takes a write at the end of cycle
``k + 2``, when ``reg_addr`` still holds the written register. A command
that follows at once therefore reads the new value.

4.2 Ring reset
--------------

``ring_rst`` is synchronous. From the first edge at which it is high,
``ring_out`` is 0x00, and no read or write is served. The framing keeps
running through the reset. A command byte that enters during the reset
takes its data byte with it: the node sends 0x00 in place of that data
byte after the release, so a data byte with bit 7 set is never taken for
a command downstream. A command that enters in the first cycle after the
release is served.

5. Clock domain crossings
=========================

5.1 Flop synchronizer
---------------------

``qrd_sync`` holds ``STAGES`` flops per bit (two by default) and nothing
else, and each bit crosses on its own. Only quasi-static levels and codes
that change one bit at a time may cross through it. Into the core these
are ``gate_en`` and the accepted start request, which the core sees as
``bist_start``. Into the ring domain they are the self-test status code
(``started`` and ``done``, of which each start and end changes one bit),
``core_ready``, the cycle count and the fail flags. The destination's
synchronous reset loads ``RESET_VALUE`` into
every stage. The first stage is named ``stage_first``, so that scan can
keep it off the end of a chain.

5.2 Reset synchronizer
----------------------

``qrd_reset_sync`` asserts ``rst`` at once when ``rst_n_async`` falls and
releases it on the second rising edge of ``clk`` after ``rst_n_async``
rises. Its two flops carry the only asynchronous reset of the design, and
synthesis maps them to the kit's flop with asynchronous set and reset
(``DFFASRHQNx1_ASAP7_75t_R``). Both flops stay off the scan chains.

5.3 Clock gate
--------------

``qrd_clock_gate`` instantiates the kit's latch-based gate
``ICGx1_ASAP7_75t_R``. ``enable`` is sampled while ``clk`` is low, so a
change in the high phase takes effect at the next rising edge and the
gated clock never carries a short pulse. ``test_enable`` takes
``test_mode`` and holds the gate open.

6. Scan chains
==============

6.1 Chain structure
-------------------

Every ``DFFHQNx*`` flop is replaced by the ``SDFHx*`` cell of the same
drive and threshold flavour after the floorplan, and the chains are
stitched by location after global placement. The partition holds 12
chains and the spine 6. The partition chains reach the top ports
``scan_in[6 + 12*p + k]`` and ``scan_out[6 + 12*p + k]`` through the pins
of partition ``p``. ``SDFHx1`` has only the ``QN`` output, so each flop
inverts the shifted bit. The parity of each chain (flops and inverters
together) is listed in the chain map.

The ``ring_clk`` flops of each level form the tail of its last chain. A
lockup latch (``DLLx1``, ``scan_lockup_11`` in the partition and
``scan_lockup_5`` in the spine) sits ahead of them. It is clocked by
``clk`` and is transparent while ``clk`` is low, so the first ring flop
takes the value that the last core flop held before the edge, whatever the
skew between the two trees. The two flops of each reset synchronizer stay
off the chains. The order of every chain is given in the Alcyone-QRD scan
chain map.

6.2 Checks
----------

The tracer (``scripts/scan_chains.py``) reads a netlist written from the
layout and follows each chain from ``scan_in[i]`` through ``SI`` and
``QN`` of the scan flops, the lockup latches, buffers and inverters. At
the top it takes the partition's own map and counts each partition chain
at its length. The tracer fails the netlist on any of the rules below.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Continuity
     - Chain ``i`` ends at ``scan_out[i]``. Every scan flop lies on exactly
       one chain, and no output feeds two scan inputs.
   * - Balance
     - The longest chain of a level, or of one partition instance, is at
       most 10% longer than the shortest.
   * - Ring tail
     - ``ring_clk`` flops follow every ``clk`` flop of their chain, behind
       a lockup latch clocked by ``clk``.
   * - Chain end
     - No chain ends on a synchronizer's first stage (``stage_first``),
       which can be metastable at capture.

The shift test is generated from the map. With ``scan_en`` and
``test_mode`` high, each chain takes a 36-bit pattern of its own (the
marker 1110, its index in 8 bits each followed by its complement, and
0011 four times). Every ``scan_out`` must show its pattern, inverted where
the parity is 1, from exactly the chain's length of shifts on. All chains
shift at once at 100 MHz, with ``ring_clk`` 1 ns behind ``clk``. The
simulator runs the gate-level netlists four-state from X, with the kit's
cell models and without timing. The models are copied for the L and SL
flavours, and their flop and latch outputs are delayed by 50 ps, so that
a zero-delay clock tree cannot race the shift. The top runs with the
partition's netlist in all four instances. ``make test-scan`` runs both
levels from the final DEFs, or from the DEFs given in ``SCAN_PART_DEF``,
``SCAN_TOP_DEF`` and ``SCAN_PART_LEF``.

6.3 Results
-----------

The runs below used copies of the DEFs, taken while the flow went on.

.. list-table::
   :header-rows: 1

   * - Level
     - DEF (SHA-256)
     - Chains and lengths
     - Tracer
     - Shift test
   * - Partition
     - Partition placement run 7 (``23b2c25fe914``)
     - 12 of 3,357 to 3,358
     - passed
     - passed, 3,395 shifts
   * - Partition
     - First routed run (``21bef80f3d54``)
     - 12 of 3,357 to 3,358
     - passed
     - passed, 3,395 shifts
   * - Top
     - Top placement run 5 (``5029f8f78965``), partition run 7
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts
   * - Top
     - Placement of the first routed run (``7112fa0cd537``), routed partition
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts
   * - Top
     - Placement of the second routed run (``122365363744``), routed partition
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts
   * - Partition
     - Second routed run (``8c6e848cd0a5``)
     - 12 of 3,357 to 3,358
     - passed
     - passed, 3,395 shifts
   * - Top
     - Routed DEF of the latest run (``a9ced64fa09d``), second routed partition
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts
   * - Partition
     - Placement with the access hold (``555b4f403082``)
     - 12 of 3,357 to 3,358
     - passed
     - passed, 3,395 shifts
   * - Top
     - Placement with the access hold (``9bf89e74c982``), placed partition
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts
   * - Partition
     - Routed DEF with the access hold (``494db16603a5``)
     - 12 of 3,357 to 3,358
     - passed
     - passed, 3,395 shifts
   * - Top
     - Routed DEF with the access hold (``60326b6954e3``), routed partition
     - 6 of 1,700 to 1,701, and 48 through the partitions
     - passed
     - passed, 3,395 shifts

The whole target took 57 to 82 s. Of that, the simulator took about 6 s for
the partition and 11 s for the top, and the tracer about 15 s for the
partition. The first routed partition and the routed top also passed with
the unchanged cell models, without the 50 ps output delay. The latest top run stopped at its
final report, after routing, so its routed DEF was taken from the flow's
results. The chain map was made from that DEF and the second routed
partition.

Repair leaves many buffers on the scan paths. The chains of the first
routed partition pass through 5,760 buffers and inverters, those of the
second through 24,722, and the spine chains of the routed top through 492.
The tracer follows every one of them, the kit's clock inverters
(``CKINVDCx*``) included, which cut chain 10 of the second routed partition
until the tracer knew them.

Verilator 5.046 built and ran the testbench on the good netlist of the
unit tests, which passed, and on its copy without a lockup latch, which
failed. On the routed partition netlist its front end was killed by
signal 9 after 41 minutes, while other runs held most of the machine's
memory. The shift test of both levels therefore runs in the four-state
simulator alone.

6.4 Failure tests
-----------------

Each check was seen to fail on a copy of a netlist with one fault, written
by ``scripts/scan_mutate.py``. The partition copies were made from the
netlist of its first routed run, and the top copies from the placement of
the top's first routed run. The shift test ran with the testbench made
from the good map. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Netlist copy
     - Tracer
     - Shift test
   * - Partition, chain 3 cut at flop 1,000
     - failed, 2,357 flops on no chain
     - failed, chain 3 (20 mismatches)
   * - Partition, ``scan_out[2]`` and ``scan_out[5]`` exchanged
     - failed, chains end at the wrong outputs
     - failed, chains 2 and 5 (32 mismatches)
   * - Partition, 672 flops of chain 1 moved to chain 0 (20% longer)
     - failed, balance 4,029 against 2,685
     - failed, chains 0 and 1 (49 mismatches)
   * - Partition, ``scan_lockup_11`` removed
     - failed, ring flop behind a core flop with no lockup latch
     - failed, chain 11 (22 mismatches)
   * - Partition, ``u_fail_sync.stage_first[3]`` moved to the end of chain 11
     - failed, chain ends on a first stage
     - passed
   * - Top, ``scan_out[6]`` and ``scan_out[7]`` exchanged
     - failed, chains end at the wrong outputs
     - failed, chains 6 and 7 (6 mismatches)
   * - Top, 340 flops of chain 1 moved to chain 0 (20% longer)
     - failed, balance 2,040 against 1,361
     - failed, chains 0 and 1 (49 mismatches)

The chain end is a rule of the capture, which a shift cannot show. The
unit tests (``tests/test_scan_chains.py``) hold the tracer to one small
netlist for each failure, and to a level with a block. A missing DEF stops
the target before the tracer, and the shift test passes only when the
simulator exits 0 and prints its pass line.

7. Read path capture
====================

7.1 Observed read data
----------------------

Every read data bit of a macro reaches its own capture flop (section 2),
which self-test compares. A second branch passes the bank select of the
factor store, where ``read_record`` is the AND-OR of each bank's
``read_data`` with its flag ``read_bank_data``, and ends in the word
register of the first rotation (``word_q`` of ``u_data.g_rotation[0]``)
in the cycle after the read. That register takes only the record bits of
rotation 0 and the exponent of column 0, so only the read data bits below
reach a scan flop through the bank select.

.. list-table::
   :header-rows: 1

   * - Macros
     - Read data bits
     - Record bits
     - ``word_q`` bits
   * - Slice 0 of both banks
     - 0 to 42
     - 0 to 42 (rotation 0)
     - 0 to 42
   * - Slice 2 of both banks
     - 2 to 6
     - 258 to 262 (exponent of column 0)
     - 43 to 47

These are 48 bits of each bank and 96 of the 768. No logic takes the other
record bits in the cycle of the read, and the tracer finds no other read
data bit that reaches a flop through the bank select. The other 672 bits,
all of slice 1 among them, are observed by self-test at the capture flops
alone. The tracer finds these paths in
the netlist written from the layout (section 7.4), and the flops of each
path are listed in the Alcyone-QRD self-test map and the Alcyone-QRD scan
chain map.

7.2 Known words and the access hold
-----------------------------------

The words are written through the partition's self-test ports, with
``bist_mode`` high and one operation per cycle on ``bist_valid``,
``bist_write``, ``bist_addr`` and ``bist_pattern``. This is the path and
the pattern expansion that March C- uses, it writes all six macros in one
cycle, and it needs no state of the channel pass. A functional write would
need a scan state of the channel controller that issues the write and
carries the word, for each slice. The two writes are given below.

.. list-table::
   :header-rows: 1

   * - Address
     - ``bist_pattern``
     - Word in all six macros
   * - 0x5A
     - 01
     - Checkerboard, ``0xAAAA...AAAA``
   * - 0xA5
     - 11
     - Inverted checkerboard, ``0x5555...5555``

A self-test write reaches both banks, so both hold the same word at an
address. The other bank's read pins still show a different word, because
a macro keeps ``rd_out`` while ``ce_in`` is low and shows the word of its
own last read. The order of reads in section 7.3 uses this.

The macro enable is gated after the collar, ``macro_ce = pin_ce &
~access_hold``, and the partition ties ``access_hold`` to ``scan_en``.
While the chains shift, no macro is enabled, whatever the shifted state
gives the collars, so the words survive every load and unload. The read
data carry no gate of the hold.

7.3 Capture sequence
--------------------

Each read takes one load, two capture clocks and one unload, and each
unload shifts in the next load. The steps are listed below.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - Effect
   * - Load
     - 1
     - Every flop of the partition is loaded with 0, except
       ``u_data.waiting`` with 1 and ``u_data.waiting_tone[10:2]`` with
       the bank and address. The tracer's map gives each flop's chain,
       position and scan-in parity.
   * - First capture
     - 0
     - The data controller issues the record read, because ``waiting``
       is set. The three macros of the bank sample it, and
       ``read_bank_data`` of that bank is set.
   * - Second capture
     - 0
     - ``word_q`` takes the word through the bank select, and the
       capture flops take it too. No read is issued, because ``waiting``
       and ``in_valid_q`` took 0 at the first capture.
   * - Unload
     - 1
     - The 48 ``word_q`` flops reach their scan outputs after ``L - 1 -
       P`` shifts (chain length ``L``, position ``P``) and are compared.

The four reads are given below. Over them every observed bit of every
macro takes both values, and in reads 1 and 3 the bank that is not read
shows the complement of the word read, so a flag that enables the wrong
bank shows as well.

.. list-table::
   :header-rows: 1

   * - Read
     - Bank
     - Address
     - Word read
     - Other bank's read pins
   * - 0
     - 0
     - 0x5A
     - Checkerboard
     - Unknown, masked by its cleared flag
   * - 1
     - 1
     - 0xA5
     - Inverted checkerboard
     - Checkerboard (read 0)
   * - 2
     - 1
     - 0x5A
     - Checkerboard
     - Checkerboard (read 0)
   * - 3
     - 0
     - 0xA5
     - Inverted checkerboard
     - Checkerboard (read 2)

The capture clocks run at the 100 MHz of the shift, so the test shows a
stuck or broken read path and not its delay. The delay of the read path
is left to the timing checks at 851 ps.

7.4 Capture test
----------------

``scripts/scan_bench.py --capture`` generates the testbench from the
partition's chain map. The tracer adds to that map every flop that the
macro read data reach through combinational cells, with the macro bits and
flops that feed it, the scan-in parity of every flop, and the flops of
the capture set. The tracer fails a netlist in which a flop that takes
read data is on no chain. The testbench resets the partition, writes the
words, and runs the four reads on the netlist written from the layout,
four-state from X and without timing, as the shift test does. It fails on
any compared bit that differs or is unknown, and on any macro clock edge
in a shift window that finds ``ce_in`` other than low.

``make test-scan`` runs the capture test after the shift tests and then
repeats it on two copies of the partition netlist, each with one fault
made by ``scripts/scan_mutate.py``. A copy is caught only when the test
runs to its end and fails. A pass on a copy, or a run that ends with
neither result, fails the target. The copies are listed below.

.. list-table::
   :header-rows: 1

   * - Fault kind
     - Fault
   * - ``select``
     - The input of the bank select gate ahead of ``word_q[5]`` that
       carries ``read_bank_data[1]`` is tied to 0
   * - ``read``
     - ``rd_out[4]`` of the bank 0, slice 2 macro is cut from its net,
       which is tied to 1. Through the bank select it reaches
       ``word_q[45]``

7.5 Results
-----------

The capture test ran on the netlists written from the partition DEFs of
the RTL with the access hold, as part of ``make test-scan``. The results
are listed below. Each fault copy differed in exactly one compared bit.

.. list-table::
   :header-rows: 1

   * - Partition DEF (SHA-256)
     - Design
     - ``select`` copy
     - ``read`` copy
   * - Placed (``555b4f403082``)
     - passed, 192 bits in 4 reads
     - failed, ``word_q[5]`` in read 2
     - failed, ``word_q[45]`` in read 0
   * - Routed (``494db16603a5``)
     - passed, 192 bits in 4 reads
     - failed, ``word_q[5]`` in read 2
     - failed, ``word_q[45]`` in read 0

The rule's own failures were seen once each on the placed netlist. A copy
with ``rd_out[0]`` of the bank 0, slice 1 macro tied to 1, which reaches
no flop through the bank select, passed the test and so failed the
target, and a truncated netlist failed it with no verdict. On a copy of
the routed netlist in which one macro's hold gate ignores ``scan_en``, the
pin watch counted 705 to 2,823 enabled macro edges in each shift window,
and 64 compared bits differed in reads 0 and 3, the two reads of that
macro's bank. All 20 of them that the testbench printed were unknown.

The capture test takes about 30 s in the simulator, and the whole
``make test-scan`` target took 3 min 11 s on the placed DEFs and 3 min
44 s on the routed ones.
