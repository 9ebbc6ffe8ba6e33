====================================
Partition routing, run 9
====================================

1. What was run
===============

As run 8, with the setup of the scan ports left out of the repair after
the clock tree (hold still repaired). The routed database was then timed
by flow/report_final.tcl in the functional mode at SS and FF, one corner a
session.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack
     - Worst hold slack
   * - SS
     - +55.98 ps
     - -27.55 ps
   * - FF
     - +285.09 ps
     - -22.70 ps

The hold misses lay at the SRAM write data inputs (wd_in, 50 ps library
hold time, SRAM clocked about 20 ps after the launching registers) and at
the input registers of in_tone::

   u_store.g_bank[0].g_slice[1].u_sram.u_macro/wd_in[114] (fakeram_256x128)  178.13  155.43  -22.70 (VIOLATED)
   in_tone_q[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  137.36  116.14  -21.22 (VIOLATED)

3. Diagnosis and what followed
==============================

The report script called extract_parasitics alone. The router's timer
keeps its estimates until a SPEF file brings the extraction in, so these
figures rest on an estimate and not on the routed wires. The scripts that
time a routed database (the final report, the views and the ECO stage)
now write the extraction to SPEF and read it back. The partition's hold
margin was raised to 25 ps and a timing ECO on extracted wires was added
after detailed routing (flow/eco_route.tcl). Setup of the scan ports went
back into the repair, because the functional mode times them at 851 ps.
