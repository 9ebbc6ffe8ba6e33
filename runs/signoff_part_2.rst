=======================================
Partition whole sign-off, run 2
=======================================

1. What was run
===============

``signoff run signoff/alcyone_part.toml -j 6`` on the layout of partition
routing run 13 (RTL of commit 7023e7e, flow of commit 35ffc6a with the port
buffers kept, configuration with the ring-input crossing entries). It
started at 05:06 on 2026-12-22. At 07:38 it was still in its last checks
when the machine it ran on was shut down, and its log and report were
lost with the machine. The lines below were read from its log while it
ran; times are given where they were noted then. The checks clocks, sdc,
constrained, exceptions, levels, goals, faults and record had not printed a
line and are taken as not run (section 4 gives the later run of the
missing checks).

2. Results
==========

::

   PASS  lock         2 of 2 items
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size
   PASS  design
   PASS  placement
   PASS  structure
   PASS  grid
   PASS  bench
   PASS  coverage
   PASS  crossings    7 of 7 items passed
   PASS  equiv
   PASS  lvs          1477 s
   PASS  macros
   PASS  power
   PASS  parasitics
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners
   PASS  rtl
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  gatesim      0 of 12 items passed
   PASS  routing      6 of 6 items passed, 9128 s

Run 1's three failures outside the bench are gone: crossings passes with
the ring-input entries, and electrical passes with the port buffers that
routing run 13 keeps (scan_out[4], [5] and [11] lost theirs in run 12).
Slack is that of routing run 13 (setup +24.4 ps at SS, hold +11.9 ps at
FF, the same figures as the command's ``--only slack`` run on it).

3. Failure
==========

**gatesim** failed all 12 items, for two causes.

- The synthesized netlist's simulator build was ended by a termination
  signal sent from outside the run, to a compiler process of the run that
  was taken for a stray one. Those items say nothing of the design.
- On the routed netlist the bench passed from the all-ones start and from
  random seeds 1 and 2, and failed from seed 3::

     %Error: qrd_in_port.sv:204: Assertion failed in
     alcyone_tb.dut.u_in_port.track_flags   (at 1 ns)

  From a random start state the registers of the reset pipeline can read
  released at the first edges, so the design's assertions sampled a state
  that the reset had not yet cleared. At RTL, under the simulator with a
  random start, all twelve seeds of the ring_reset run failed an assertion
  at 1 to 2 ns in the same way.

Fix: the bench turns the design's assertions off at time zero and on again
32 cycles into the first reset (commit 23c95bf). With it, all eleven runs
pass at RTL from random seed 3, and ring_reset from seeds 1 to 12. The
failure stands in signoff/pending as alcyone_part:gatesim until a sign-off
run shows the gate-level runs pass.

4. What followed
================

The machine was replaced before the run ended. Section 5 of this record,
if present, gives the command's run of the checks that had not printed.
