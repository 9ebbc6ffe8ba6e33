==================================
Top routing, run 16
==================================

1. What was run
===============

Top routing run 15 unchanged in its scripts and settings, on partition
routing run 17 and the spine RTL of commit 1aa3a97, in which ``in_ready``
followed ``in_kind`` through one gate at a pass boundary so that the first
beat of a pass behind a pass was taken in the cycle after the last beat.
``make top-final FLOW_CORES=8`` and ``make top-report`` on 2026-12-24.

2. Result
=========

The ECO stage could not repair the worst path, which runs from port to
port (flow's ECO stage: setup -70.13 ps and hold -40.56 ps before,
-70.11 ps and -40.61 ps after). The final report, func mode, SS::

   Startpoint: in_kind (input port clocked by clk)
   Endpoint: in_ready (output port clocked by clk)
      625.95  625.95   clock network delay (propagated)
      380.00 1005.95 v input external delay
       18.59 1028.35 v input258/Y (BUFx3_ASAP7_75t_SL)
       13.83 1042.18 ^ _4540_/Y (AOI21x1_ASAP7_75t_SL)
       20.69 1062.87 ^ output321/Y (BUFx6f_ASAP7_75t_SL)
      547.70 1398.70   clock network delay (propagated)
      -25.00 1373.70   clock uncertainty
     -380.00  993.70   output external delay
                -70.14   slack (VIOLATED)

The same path misses hold by 40.59 ps at FF. Both budgets count from the
mean clock arrival, through the latency of one reference register: the
input delay takes its late latency (625.95 ps) and the output delay its
early one (547.70 ps). The 78 ps between them is more than the 66 ps that
the two 380 ps budgets leave of the 851 ps period, so no gate path can
meet setup, and any path short enough for setup misses hold.

3. Next step
============

``in_ready`` is a register again (commit 9357fa9), and a pass behind a
pass is taken at the third edge after the last beat of the previous
pass. It then takes 4,235 cycles against the limit of 4,230, which is
listed in signoff/pending (specification, section 6.3). Top routing run
17 is the layout of that RTL.
