==================================
Top routing, run 8
==================================

1. What was run
===============

The top netlist synthesized from the RTL of commit 7023e7e, with the views
of partition run 11, through ``make top-final PART_DONE=1``: clock tree
with repair, global and detailed routing, the timing ECO on extracted
wires and fill. The flow's final report stopped with PSM-0021, because the
platform gives M8 and M9 no resistance. The routed database was timed by
flow/report_final.tcl in the functional mode at SS, now on the extraction.

2. Results
==========

The ECO stage printed::

   ECO before: setup -174.05 ps, hold 8.91 ps
   ECO: 642 nets taken out for routing again
   ECO after: setup -164.72 ps, hold 11.55 ps

At SS in the functional mode the worst setup slack was -164.71 ps and the
total -3.32 ns, hold +33.30 ps. All 31 failing endpoints are scan ports of
the north pair: 17 ``scan_out`` bits between 30 and 53 and 14 scan inputs
of u_part2 and u_part3. The worst path::

   284.86 ^ u_part2/clk (alcyone_part)
   957.62 v u_part2/scan_out[10] (alcyone_part)
     ... eight BUFx12f_ASAP7_75t_SL in the spine ...
  1183.68 v scan_out[40] (out)
  1018.97   data required time (380 ps output budget)
  -164.71   slack (VIOLATED)

3. Diagnosis and fix
====================

The top's scan ports all sat on the south edge, so the chains of the north
partitions crossed about 460 um of spine (226 ps of buffers) to reach
them, on top of the 673 ps that the partition's view gives from its clock
pin to scan_out[10]. The functional mode's port budget of 380 ps holds for
every port. The floorplan script now puts the scan ports of the north pair
(bits 30 to 53) on the north edge, about 155 um from their partition
pins. The flow's drop analysis gets the resistance of M8 and M9 from the
extraction rules in a hook before the final report. Run 9 followed.
