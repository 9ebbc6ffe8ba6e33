=======================================
Top whole sign-off, run 5 (cut off)
=======================================

1. What was run
===============

``signoff run signoff/alcyone_top.toml --record -j 6`` on top routing run
12 (runs/top_route_12.rst: the spine's M5 to M8 via stacks limited to six
cut rows), with the SRAMs' LEF named under the SRAM's [[macro]] of the
top's configuration, and the same partition GDS as the partition's whole
run 4. It started at 20:30 on 2026-12-22 with nothing else running beside
it. The machine was shut down at about 22:15, in the DRC check, so the run
has no summary and its report folder and log were lost with the machine.
What follows was read from the log while the run went on.

2. Results read before the cut
==============================

- By 21:58 every check before ``drc`` had passed, among them slack,
  gatesim, lvs, ir and mutants, as in run 4. The figures were not copied
  before the machine was shut down, and are not given here.
- DRC, partial: after 389 of the 583 windows, the deck had found no
  M6.W.2 marker (2,559 in run 4: the grid fix of routing run 12 holds in
  these windows), 8,910 M4.W.3 markers and 52 M4.S.2 markers.

3. Diagnosis
============

Naming the SRAMs' LEF at the top did not remove the M4.W.3 markers: they
are the 0.216 x 0.096 um M4 pads of the partition's SRAM grid vias
(``via4_5_216_96``), whose height of 96 nm is an even multiple of M4's
minimum width (24 nm), and the M4.S.2 markers are partition VIA45 pads at
the SRAMs' pin edges 24 nm from M4 wire ends (runs/signoff_top_4.rst,
section 3). Both lie inside the partition and are its own layout's
faults; the partition's own run does not report them. The fix belongs to
the partition's grid and its pin access, and needs a partition rebuild
and both whole runs again.

The row alcyone_top:drc stays in signoff/pending with run 4's full figures
and this run's partial ones.
