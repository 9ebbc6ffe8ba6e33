==================================
Top routing, run 7
==================================

1. What was run
===============

As run 6, with the spine sized from the nets along it (55.57 um, die
469.422 x 619.920 um) and the committed bump map taken from the new
floorplan. The partition views were those of partition run 9.

2. Results
==========

Global routing finished with no overflow (M3 29.1%, M5 26.7%, M7 5.9% of
their capacity), and detailed routing with 0 violations. The tree of clk
reached its registers between 297.2 and 503.0 ps, and the timer put them
86.2 ps apart.

The routed database was timed in the functional mode by
flow/report_final.tcl. That script did not yet read the extraction
through SPEF (the cause found in partition run 9), so its figures rest
on the timer's estimate: setup -1.61 ps at SS on ``scan_out[49]``, hold
-49.12 ps at FF and -69.16 ps at SS on the scan inputs of the partitions
(``u_part0/scan_in[8]`` the worst), 29 endpoints in all.

3. What followed
================

The scan ports went back into the setup repair, the hold misses were left
to the timing ECO on extracted wires, and run 8 followed with the views of
partition run 11.
