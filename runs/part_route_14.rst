====================================
Partition routing, run 14
====================================

1. What was run
===============

As run 13, with one change after the power grid is built
(flow/pdn_sram_vias.tcl, in the floorplan stage): the grid's vias onto
the SRAMs' M4 supply pins are replaced by copies whose M4 pad ends at
their outermost cuts, and the vias whose pad begins within 0.064 um of an
SRAM's west edge, where its signal pins lie, are removed. ``make handoff``
on 8 threads rebuilt both levels from a clean build folder in about 16
minutes on 2026-12-22 (the partition, then top routing run 13).

2. Cause
========

Top whole sign-off runs 4 and 5 failed DRC with markers in two rules that
lie inside the partition, over its SRAMs (runs/signoff_top_4.rst,
section 3):

- M4.W.3 ("M4 vertical width may not be an even integer multiple of its
  minimum width"): the grid's via ``via4_5_216_96_2_1_250_58`` has an M4
  pad of 0.216 x 0.096 um, the whole crossing of a 0.216 um M5 strap and a
  0.096 um SRAM pin. The SRAMs have no layout, so where the top merges the
  partition's GDS the pad stands alone, and 0.096 um is four times M4's
  0.024 um. In the partition's own run the command draws the SRAMs' LEF
  pins, which the pads merge with.
- M4.S.2 ("Min. horizontal spacing between M4 : 40nm"): where an M5 strap
  crosses an SRAM's west edge, the grid puts a via
  (``VIA45_1_2_58_58``, M4 pad 0.148 x 0.096 um) at the start of the
  supply pin, 0.048 um from the edge. The SRAM's signal pins are M4 stubs
  from 0 to 0.024 um, so a routed wire that ends on such a pin stands
  24 nm from the pad. The first marker of run 4 is one of these, read with
  KLayout in the partition's GDS at (188.528, 128.184): the wire to
  ``rd_out[0]`` of SRAM bank 0, slice 2 ends at x = 188.504 um, and the
  pad begins at 188.528 um.

The flow's pdngen draws the M4 pad of a via onto a macro pin over the
whole crossing whatever its options: with ``-max_rows 1`` or
``-fixed_vias VIA45`` the M4 pad stayed 0.096 um tall (both tried on the
floorplan database with a short script of the layout tool; the upper pad
shrank, the M4 pad did not). The hook therefore trims the pad after the
grid is built.

3. Results
==========

The hook's line in the floorplan log::

   pdn_sram_vias.tcl: 12482 SRAM supply vias trimmed to their cuts, 220 removed at the signal pin edge

The trimmed via ``via4_5_216_96_2_1_250_58_sram`` keeps its two rows of
0.216 x 0.024 um cuts, and its M4 pad is 0.216 x 0.082 um, the extent of
the cuts (the kit's via rule M5_M4widePWR0p864 gives an enclosure of
zero). 220 of the 12,702 vias onto the SRAM pins were removed; every
supply pin that lost one keeps its other crossings.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - Chains
     - 12, 3,357 to 3,358 flops
     - 12, 3,357 to 3,358 flops
   * - Tree of clk: latency, skew
     - 395.8 to 404.1 ps, 8.2 ps
     - 359.0 to 367.9 ps, 8.9 ps
   * - Hold buffers after the tree, at global routing, in the ECO
     - 4,215, 2,636, 2,756
     - 3,075, 2,284, 2,846
   * - ECO stage on extraction, after the repair
     - setup +17.37 ps, hold +12.01 ps
     - setup +13.40 ps, hold +11.90 ps
   * - Final detailed-route violations
     - 0
     - 0
   * - SLVT share (make check-targets-final)
     - 2.9%
     - 4.0% (8,396 of 208,816 cells)
   * - Placed utilization (make check-targets-final)
     - -
     - 0.671 (at most 0.72)
   * - Components in the final DEF, fillers and taps included
     - 431,644
     - 426,549

The grid's vias enter the placement and routing databases, so the rebuilt
layout differs from run 13 beyond the vias; the floorplan checks of
``make check-targets-final`` pass on both levels' final DEFs.

A probe of the change (scripts/drc_probe.py, a debugging aid: it clips
the GDS to small boxes, flattens them and runs the flow's KLayout deck,
counting only markers over 0.6 um inside the clips' edges) on two clips
of the top's GDS, 12 x 12 um each, around the first M4.W.3 and M4.S.2
markers of top whole run 4 ((42.88, 544.85) and (449.83, 441.42))::

   top routing run 12 (old partition grid)
   FAIL  M4.W.3     288 markers first at (37.692, 550.224)
   FAIL  M4.S.2     6 markers first at (449.810, 441.420)
   PASS  M6.W.2     0 markers

   top routing run 13 (this partition)
   PASS  M4.W.3     0 markers
   PASS  M4.S.2     0 markers
   PASS  M6.W.2     0 markers

The other markers inside the clips lie in rules that the sign-off command
does not judge, since stock blocks break them (M4.S.3, M4.S.5, M5.S.5 and
the via-array rules V*.AUX.2), in cell rules at the clips' cut cells
(GATE.S.1, LIG.S.4-5), and under a category that the deck names with
blanks.

The same deck on the whole top GDS of run 13 reduced to layer M4 alone
(40/0, flattened; the steps that ``drc_probe.py --layer 40/0`` takes, run
by hand before that option was written, 12 minutes and 4 GB) found
markers in M4.S.3 (3,281), M4.S.4 (1,357) and M4.S.5 (44,826) only,
rules that the command does not judge, and none in M4.W.3 or M4.S.2,
which read M4 alone. A run of the script's --layer option beside the
partition's whole sign-off run was ended by the memory limit (the
script reported exit 2, "the deck did not run"). The probe does not
replace the command's drc check, which decides.

The picture ``part_route_14.png`` shows the routed layout (``make part-images
IMAGE_STAGE=final IMAGE_VIEW=routing``).
