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
else, and each bit crosses on its own. Only quasi-static levels may cross
through it, such as ``gate_en`` and ``bist_start`` from the ring domain to
the core. The destination's synchronous reset loads ``RESET_VALUE`` into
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
