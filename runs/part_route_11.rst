====================================
Partition routing, run 11
====================================

1. What was run
===============

The partition synthesized from the RTL of commit 7023e7e (reset on the
output queue's sideband register), with a hold margin of 25 ps in the
repair after the tree and the timing ECO on extracted wires read through
SPEF.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Tree of clk: latency, skew
     - 351.0 to 367.4 ps, 16.4 ps
   * - Hold endpoints under the margin after the tree, buffers inserted
     - 21,051, 22,919
   * - Utilization after the tree and after global routing
     - 67.8%, 68.1%
   * - ECO stage, flow corners on extraction
     - setup +5.68 ps, hold +22.00 ps, nothing to repair
   * - Detailed-route violations
     - 0

The whole sign-off run started on this layout was ended by the system's
memory limit after 17 minutes (the command's own process held 11.5 GB
while other runs shared the machine). Its first checks passed (lock,
design, size, bench, coverage), and the rows of signoff/pending for
placement, structure, grid and antenna no longer had a failure under them.

3. Diagnosis and what followed
==============================

The 25 ps margin bought 9 ps of hold over what extraction needed, for
about 23,000 buffers, most of them on shift paths between neighbouring
flops. The top's scan ports of this partition still missed the
functional port budget, because chains ended deep inside the partition
(six inverters, about 220 ps, from the last flop of chain 10 to its
pin). Run 12 turned each chain back to the pin edge and went back to a
10 ps margin, with the ECO holding 10 ps on extraction.
