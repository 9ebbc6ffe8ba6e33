==============================
First synthesis of both levels
==============================

1. What was run
===============

Both levels were synthesized at full size (LANES = 6, six SRAMs in each
partition) by ``make synth``, with the slow-corner Liberty of the RVT and
LVT cells (SS, 0.63 V, 100 C) and the flow constraints of each level, in
which scan, test mode and the collar select are free. The partition was
built alone. The top was built with the partition as a black box, so its
figures are those of the spine. Registers keep their RTL names and
polarity, and every module is kept for the counts while logic is optimised
across the module borders. The tool settings are in ``tools/``.

Slack in this record is the synthesis estimate of the layout, with an
estimated clock tree and wires, unless a figure is marked as read by the
static timer. Paths through the SRAM rest on its typical view, so they are
estimates as well.

The runs below followed the RTL as it landed. The table gives the
totals of each.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Partition cells
     - Partition flops
     - Partition WNS (ps)
     - Spine cells
     - Spine WNS (ps)
   * - synth_1
     - first complete partition
     - 361,923
     - 82,107
     - -323
     - 35,107
     - +3
   * - synth_2
     - boundary unit serialized
     - 244,356
     - 49,460
     - -255
     - 35,084
     - +3
   * - synth_3
     - channel schedule on the new boundary ports
     - 248,421
     - 50,641
     - -234
     - 35,048
     - +5
   * - synth_4
     - boundary multipliers shared further
     - 228,853
     - 49,864
     - -244
     - 35,048
     - +5
   * - synth_5
     - one reciprocal unit a column, four-cycle reciprocal
     - 219,502
     - 48,249
     - -226
     - 35,048
     - +5
   * - synth_6
     - output scale operands registered; a tie cell for each constant output
     - 223,762
     - 47,962
     - -143
     - 35,048
     - +5

The plan expects 70,000 cells in a partition and 30,000 in the spine. The
spine is within 17% of its estimate. The partition is 3.2 times its
estimate in synth_6, and above the 210,000 cells (1.5 times the locked
140,000) that the sign-off size check allows.

2. Cell counts by unit
======================

The counts of synth_1 and synth_3 are given below for each unit of the
partition. Cells include flops and the six SRAMs. Area is in um2 and
includes the SRAMs (1,376 um2 each).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, synth_1
     - Cells, synth_3
     - Flops, synth_3
     - Area, synth_3
   * - ``qrd_boundary`` (4), with its multipliers and reciprocals
     - 183,188
     - 65,394
     - 12,420
     - 9,605
   * - ``qrd_row_scale`` (4), with its multipliers
     - 44,835
     - 44,646
     - 8,632
     - 6,258
   * - ``qrd_delay`` (268, in all units)
     - 29,867
     - 30,189
     - 12,488
     - 5,468
   * - ``qrd_lane`` (6)
     - 33,129
     - 35,238
     - 3,672
     - 4,770
   * - ``qrd_out_queue``
     - 24,047
     - 24,024
     - 6,880
     - 3,613
   * - ``qrd_scale_out`` (4)
     - 14,558
     - 15,579
     - 1,160
     - 2,042
   * - ``qrd_coef`` (6)
     - 11,634
     - 11,810
     - 768
     - 1,439
   * - ``qrd_norm_sort``
     - 8,348
     - 8,232
     - 1,428
     - 1,173
   * - ``qrd_factor_store`` with its collars and 6 SRAMs
     - 2,705
     - 2,641
     - 776
     - 8,699
   * - ``qrd_bist_compare``, ring node, synchronizer
     - 1,204
     - 1,188
     - 177
     - 175
   * - Control and glue of the channel, data and lane units, partition top
     - 8,408
     - 9,480
     - 2,240
     - 1,300
   * - Total
     - 361,923
     - 248,421
     - 50,641
     - 44,541

The spine of synth_3 is listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - ``qrd_merge``
     - 26,071
     - 7,568
     - 3,947
   * - ``qrd_in_port``
     - 4,685
     - 1,518
     - 730
   * - ``qrd_station`` (3)
     - 1,893
     - 943
     - 386
   * - Self-test controller, ring head and tail, reset tree, root gates
     - 536
     - 165
     - 83
   * - Port buffers and glue
     - 1,863
     - 0
     - 89
   * - Total
     - 35,048
     - 10,194
     - 5,235

The boundary, row-scale and delay-line units hold 56% of the partition. The
four boundary units were 51% of synth_1, and serializing them removed
118,000 cells. The four row-scale
units (11,000 cells each) and the 268 delay lines (12,488 flops, a quarter
of all flops) are now the largest. The output queue holds 24 words of 286
bits as flops with a read multiplexer, 24,000 cells for one queue.

3. Sizing rule for LANES
========================

The plan sets LANES to the legal value (2, 3, 4 or 6) whose partition comes
nearest 70,000 cells. Only LANES = 6 was tried, because the RTL fixes it.
``LANES`` is a local parameter in ``alcyone_part``, ``qrd_channel_ctrl``
and ``qrd_data_ctrl``, and the lane schedules are tables of six entries
(``FINAL_ROW``, ``OFFSET``, ``COLUMN``), so no other value elaborates.

The count at each value tried is given below.

.. list-table::
   :header-rows: 1

   * - LANES
     - Partition cells (synth_3)
     - Distance from 70,000
   * - 6
     - 248,421
     - +178,421

The lanes with their coefficient units and delay lines take 48,700 cells
at six lanes. Fewer lanes would remove at most about two thirds of that,
leaving some 216,000 cells, so no legal value brings the partition near
70,000. The rule therefore keeps LANES = 6, and the channel-pass goal keeps
its six-lane figure. The size of the partition is set by the boundary,
row-scale and delay-line units and the output queue, which do not scale
with LANES.

4. Worst paths
==============

The partition misses the 851 ps clock by 234 ps in synth_3. The groups of
paths below are the worst, as read by the synthesis timer on the netlist
with ideal clocks and wires by fan-out, which reads about 150 ps worse than
the estimate. Each group names its start and end registers.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Unit
   * - -528
     - ``g_row_scale[*].u_row_scale/amount_4``
     - ``out_g_re``, ``out_g_im``, ``out_g_exp``
     - ``qrd_row_scale``
   * - -474
     - ``g_boundary[*].u_boundary/after``
     - ``top_re_n``, ``top_im_n``
     - ``qrd_boundary``
   * - -409
     - ``u_boundary/g_rotations.u_kappa_first/out_product``
     - ``g_rotations.u_kappa_second/partial_high``, ``partial_low``
     - ``qrd_boundary``
   * - -407
     - ``pass_data``
     - ``g_scale[*].u_scale_out/low_ir``, ``low_rr``
     - partition top, ``qrd_scale_out``
   * - -403
     - ``u_row_scale/pivot_im_1``
     - ``top_re_2``, ``top_im_2``
     - ``qrd_row_scale``
   * - -386
     - ``g_scale[*].u_scale_out/amount_2``
     - ``out_re``, ``out_im``
     - ``qrd_scale_out``
   * - -380
     - ``u_boundary/g_rotations.zero_5``
     - ``g_rotations.mu_shift``
     - ``qrd_boundary``
   * - -373
     - ``pass_data``, ``u_data/token[7]``
     - ``u_lanes/g_lane[*].u_coef/product_im``
     - ``qrd_coef``

The estimate's worst path runs from
``u_channel/g_boundary[0].u_boundary/g_rotations.zero_5`` to
``g_rotations.mu_shift[2]``, 1,035 ps against 801 ps. In synth_1 it ran
from ``g_boundary[0].u_boundary/energy_m_8[0][15]`` to
``align_9[3][1][2]`` through 38 cells, 1,124 ps. Most groups are a shift by
an amount that is computed in the same cycle (``amount_4``, ``amount_2``,
``zero_5``), or a multiplier whose operand is selected in its first stage
(``pass_data``, ``token``). Each needs a register stage in the RTL. The
static timer read a worst slack of -246 ps and a total of -426 ns on the
synth_2 netlist in the functional mode.

The spine meets the clock by the estimate, with 6 ps to spare on
``u_merge/unit_source`` to ``u_merge/out_side`` and on
``u_merge/skid_valid`` to ``u_merge/order_count``. The partition's
``scan_out`` to the top's ``scan_out`` shows 5 ps, but the partition is a
black box there and its output time is a guess.

The synthesis estimate also reports ``ring_rst`` to
``u_fail_sync/stage_first`` at -158 ps, because it gives that pin one
required time for both the ring clock and the crossing bound. The static
timer reads +1,847 ps on the same path, so it is no fault of the design.

In synth_6 each constant output of a level has a tie cell of its own. The
spine's scan outputs had shared one tie net with the constant inputs of
the partitions (``in_tone[1:0]``, ``ring_id``) and the first stages of both
reset synchronizers. The layout flow removed the port buffers, so the net
took the name of ``scan_out[0]``, and once that port was stitched the
early check of the placed top found 13 partition pins with no driver::

    fail endpoints/func: 13 endpoints are unconstrained: u_part0/in_tone[0], u_part0/in_tone[1], u_part0/ring_id[1], ...

5. Cell flavours
================

The synthesized netlists contain no SLVT cell, since synthesis reads only
the RVT and LVT libraries. In synth_2 the partition held 63,449 LVT cells
(26%) and the spine 645 (2%). SLVT can enter only through timing repair in
layout, which is where the 28% limit must be counted.

6. Checks of the netlists
=========================

The early sign-off check ran on the synth_2 netlists. On the partition it
passed every item it judges (lock, 33 items of sdc, 26 of constrained and
3 of exceptions in the three modes at three corners), ending SIGNOFF
PARTIAL after about ten minutes. On the top it stopped at the partition's
typical view, which the layout flow does not write yet::

    error run: corner TT: there is no file build/flowb/alcyone_part/views/alcyone_part_typical.lib

With the slow view standing in for the typical one in a copy of the
configuration, exceptions and constrained passed and sdc failed only on
the partition instances, which the check then takes for blocks with a
typical view alone (5% derate against 10%). A real typical view removes
that item. On the layouts that ``make test`` placed from synth_6, with the
partition views of all three corners, both levels passed every item of
the early check (lock, placement, 3 of exceptions, 26 of constrained and 33
of sdc).

The crossing and structure checks ran on a database linked from the synth_2
top netlist and on the placed partition that the layout flow wrote. They
found the scan output of each partition's last chain, whose tail is
launched by ``ring_clk``, as a crossing with no entry, the lockup latch of
that chain, and the partition's unread ``test_mode``. The configurations
now list all three. The reset and synchroniser entries matched every other
crossing, for example::

    func  u_bist.fail[0]  clk  u_fail_sync.stage_first[0]  ring_clk  synchroniser/u_bist.fail*

7. Equivalence
==============

The equivalence checker first compared the synth_2 partition netlist with a
reference built from the RTL, with both clocks named and the pulse rule
off. After 37 minutes it ended with no answer (exit 2)::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be ring_rst=1, rst=1

The reference had been built from the sources a few minutes after the
netlist, while the boundary unit was changing, and the job named no reset.
The rule now synthesizes from a copy of the RTL and builds the reference
from the same copy, and the job holds ``rst`` and ``ring_rst`` for four
cycles. On the synth_5 netlist (219,502 cells) the check then passed in
about three minutes::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The pass takes any value where the RTL leaves one open (``golden_x:
dont_care``, since the reference holds reads past the end of arrays in
``qrd_boundary``), does not look for glitches on clocks and resets, and
compares the six SRAMs at their pins. To see the check fail, the same job
ran on copies of the netlist. With the drivers of ``out_valid`` and
``out_kind`` exchanged it ended NOT-EQUIVALENT (exit 1) after 17 minutes.
With one AND2 of a lane turned into an OR2 it had given no answer when it
was stopped after 30 minutes.

8. Not checked
==============

The top was not checked for equivalence, since its partition is a black
box in synthesis. Hold was not timed in synthesis. Power was not
estimated.
