=======================================
Partition whole sign-off, run 1
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml -j 6`` on the layout of partition
routing run 12 (RTL of commit 7023e7e, configuration as committed before
the crossing entries of section 4). It started at
23:58 and ran for 122 minutes. A whole sign-off run of the top was started
while this one was in its last checks, and the system's memory limit then
ended this run's own process (14 GB) before it wrote its report and
verdict. Every check below had printed its result by then. The checks
routing, clocks, sdc, constrained, exceptions, levels, goals, faults and
record had not printed one and are taken as not run. Two earlier whole
runs on partition runs 11 and 12 were ended in the same way or stopped for
a layout change.

2. Results
==========

The lines printed by the command are listed below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 164 s
   PASS  placement    4 of 4 items passed, 189 s
   PASS  structure    7 of 7 items passed, 206 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  bench        15 of 15 items passed, 374 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  macros       7 of 7 items passed, 954 s
   PASS  equiv        6 of 6 items passed, 956 s
   FAIL  crossings    4 of 6 items passed, 1545 s
   PASS  lvs          7 of 7 items passed, 3558 s
   PASS  rtl          7 of 7 items passed, 3923 s
   FAIL  gatesim      10 of 22 items passed, 4040 s
   FAIL  electrical   18 of 19 items passed, 4477 s
   PASS  parasitics   3 of 3 items passed, 4485 s
   PASS  slack        54 of 54 items passed, 4512 s
   PASS  corners      14 of 14 items passed, 4516 s
   PASS  power        4 of 4 items passed, 4657 s
   PASS  drc          3 of 3 items passed, 5952 s
   FAIL  ir           2 of 3 items passed, 5995 s
   PASS  mutants      2 of 2 items passed, 6140 s

The worst slacks in the timing reports of the run are given below (ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +0.0206
     - +0.0273
     - +0.2305
     - +0.0118
   * - bist
     - +0.0206
     - +0.0273
     - +0.2305
     - +0.0118
   * - shift
     - +4.5910
     - +0.0273
     - +4.7585
     - +0.0118

The static drop was 0.17% on VDD and 0.19% on VSS, with the supplies fed
at the 213 and 210 M6 pin shapes. DRC ran on 131 of the die's 651 windows
and found no marker outside the rules that stock blocks break. The SRAMs
are black boxes with the timing of their typical view, so slack on their
paths, power and drop are estimates.

3. Failures
===========

**ir** failed only on the stale row of signoff/pending, which still held
the placement-stage estimate. The row was removed.

**crossings** listed 30 crossings with no entry, all from two inputs::

   fail unlisted/func: 30 crossings with no [[crossing]] entry: ring_in[7]
   (asynchronous) to u_ring.reg_addr[2] (ring_clk), ring_rst (asynchronous)
   to u_ring.ring_out[6] (ring_clk).

Both are ring-domain inputs timed against ring_clk. They also reach the
ring-tail scan output, and the bound from ring_clk to clk that covers that
output makes the command count them as asynchronous.

**electrical** failed one item::

   fail port_buffers: 3 ports meet logic with no buffer or pad between:
   scan_out[11], scan_out[4], scan_out[5]

The placement stage buffers every port, and the timing repair after the
tree later took out these three buffers.

**gatesim** failed 12 of 22 items. ``bist_fault`` failed on both netlists
for every start state::

   BENCH FAIL bist_fault: FAIL of partition 0 (node 1 register 0) reads
   00000000, want 00000010

The command flattens the netlist, which renamed the SRAM instances
(``u_u_store.g_bank[0].g_slice[0].u_sram.u_macro``), so the model's
fault, matched by the full instance path, was never injected. Every other
run of the final netlist failed from the third random start state only::

   [1000] %Error: qrd_in_port.sv:204: Assertion failed in
   alcyone_tb.dut.u_in_port.track_flags

The bench held rst_n low from time zero, so the asynchronous set of the
spine's reset synchronizer saw no edge, and with that start state the
reset was still released when the assertion sampled it 1 ns into the run.

4. What followed
================

The bench now matches the faulty macro by partition and by the macro's
own names, and drives both resets high at time zero and low at their first
step (commit 67a88e4); the top bench check passed with it. The partition
configuration lists the two ring inputs as crossings of scheme other. The
port buffers need a flow change and a new layout, which this pass did not
make. None of these fixes has had a sign-off run yet.
