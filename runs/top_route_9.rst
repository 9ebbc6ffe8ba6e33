==================================
Top routing, run 9
==================================

1. What was run
===============

As run 8, with the scan ports of the north pair on the north edge. The
spine came out at 53.95 um and the die at 468.666 x 619.920 um. The
partition views were those of partition run 11.

2. Results
==========

The ECO stage read setup -39.34 ps before and -33.42 ps after its repair,
hold +10.92 and +11.85 ps. At SS in the functional mode the worst setup
slack was -33.40 ps and the total -0.20 ns, hold +35.07 ps. The scan
inputs no longer failed, and the failing endpoints were eleven scan
outputs of all four partitions (``scan_out[52]`` -33.40 ps,
``scan_out[40]`` -25.47 ps, ``scan_out[28]`` -23.83 ps, ``scan_out[16]``
-22.89 ps and seven more up to -1.92 ps).

3. Diagnosis and fix
====================

On each of these paths most of the time lies inside the partition, from
the last flop of a chain to its pin (partition run 11, section 3). The
partition's chains were turned back to the pin edge in partition run 12,
and top run 10 was made with its views.
