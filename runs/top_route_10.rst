==================================
Top routing, run 10
==================================

1. What was run
===============

The top of the first full pass: netlist of commit 7023e7e, views of
partition run 12, ``make top-final PART_DONE=1`` on 6 threads, then the
final slack reports of flow/report_final.tcl in every mode at SS and FF,
one session each, on extraction read through SPEF. The picture
``top_route_10.png`` shows the signal wires (M7 in pink).

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 468.666 x 619.920 um, spine 53.95 um
   * - Tree of clk: latency to all sinks, timer's spread at registers
     - 299.9 to 692.0 ps, 137.0 ps
   * - Tree of ring_clk: latency, timer's spread
     - 278.9 to 394.0 ps, 50.8 ps
   * - Worst setup and hold after the tree, before the repair
     - -250.88 ps, -95.69 ps
   * - Hold buffers after the tree and at global routing
     - 884, 436
   * - Global-route overflow
     - 0 (M3 29.1%, M5 26.7%, M7 5.9%)
   * - Detailed-route violations
     - 0
   * - ECO stage on extraction
     - setup +4.62 ps, hold +9.66 ps, nothing to repair
   * - Components in the final DEF, fillers and taps included
     - 197,639

The final reports gave the following worst slacks (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +8.19
     - +30.88
     - +187.75
     - +9.67
   * - bist
     - +8.19
     - +30.88
     - +187.75
     - +9.67
   * - shift, first reading
     - +743.69
     - -218.34
     - +796.27
     - -159.24
   * - shift, with the mode's SDC mended
     - +743.69
     - +30.88
     - +796.27
     - +9.67

3. Shift mode
=============

In shift mode the two clocks are timed together, and the ring tree
reaches its flops about 200 ps before the core tree does at FF. Two kinds
of hold check failed::

   u_ring_spine.u_control_sync.stage_first[1]$_DFF_P_/D  -159.24 (FF)
   scan_out[17]                                           -88.54 (FF)

The first is the functional D input of a synchronizer's first stage, which
a scan flop does not sample while scan_en is high. The second kind are the
five scan outputs whose chains end on ring-domain flops behind a lockup
latch (bits 5, 17, 29, 41 and 53), launched by ring_clk but held to the
core clock's mean arrival. The shift SDC now gives those outputs the ring
clock as reference and drops the hold check at that D input in this mode
only. The partition's shift SDC got the same change for its
``scan_out[11]`` (-112.59 ps at FF before, +11.96 ps after).
