=============
Table of runs
=============

1. Runs
=======

Each run of a level is one row of the table below, with the last stage it
reached. Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, and hold slack is at the fast corner. Figures of a netlist
come from the synthesis estimate of the layout, with ideal clocks, so they
are estimates. Area is the cell area with the six SRAMs of a partition, or
the utilization where the record of a layout run gives that instead. The
worst slack of both placement runs is on ``scan_out[11]``, and -357 ps and
-343 ps on register paths. A dash marks a figure that the stage does not give.
Routing runs give the flow's final report on extraction unless marked, where
"estimate" marks a figure that rests on the timer's estimate (part_route_9,
section 3) and "flow corners" the slow and fast corners loaded in one
session. Overflow is the global router's, DRC the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth_1
     - alcyone_part
     - synthesis
     - -323
     - -
     - -
     - -
     - -
     - 61,424
     - synthesis.rst
   * - synth_1
     - alcyone_top
     - synthesis
     - +3
     - -
     - -
     - -
     - -
     - 5,237
     - synthesis.rst
   * - part_place_1
     - alcyone_part
     - placement
     - -713
     - -1,080
     - -
     - 12 edges
     - -
     - 67.3% utilization
     - part_place_1.rst
   * - synth_2
     - alcyone_part
     - synthesis
     - -255
     - -
     - -
     - -
     - -
     - 43,993
     - synthesis.rst
   * - synth_2
     - alcyone_top
     - synthesis
     - +3
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst
   * - synth_3
     - alcyone_part
     - synthesis
     - -234
     - -
     - -
     - -
     - -
     - 44,541
     - synthesis.rst
   * - synth_3
     - alcyone_top
     - synthesis
     - +5
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst
   * - part_place_2
     - alcyone_part
     - placement
     - -587
     - -1,028
     - -
     - 17 edges
     - -
     - 67.5% utilization
     - part_place_2.rst
   * - synth_4
     - alcyone_part
     - synthesis
     - -244
     - -
     - -
     - -
     - -
     - 42,838
     - synthesis.rst
   * - synth_4
     - alcyone_top
     - synthesis
     - +5
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst
   * - synth_5
     - alcyone_part
     - synthesis
     - -226
     - -
     - -
     - -
     - -
     - 41,363
     - synthesis.rst
   * - synth_5
     - alcyone_top
     - synthesis
     - +5
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst
   * - synth_6
     - alcyone_part
     - synthesis
     - -143
     - -
     - -
     - -
     - -
     - 41,625
     - synthesis.rst
   * - synth_6
     - alcyone_top
     - synthesis
     - +5
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst
   * - part_place_6
     - alcyone_part
     - placement
     - +12.7
     - 0
     - -
     - 922 edges
     - -
     - 65.4% utilization
     - part_place_6.rst
   * - top_place_4
     - alcyone_top
     - placement
     - +84.7
     - 0
     - -
     - 7 edges
     - -
     - 34.6% of the spine
     - top_place_4.rst
   * - synth_7
     - alcyone_part
     - synthesis
     - -81
     - -
     - -
     - -
     - -
     - 36,126
     - part_place_7.rst
   * - synth_7
     - alcyone_top
     - synthesis
     - +5
     - -
     - -
     - -
     - -
     - 5,294
     - top_place_5.rst
   * - part_place_7
     - alcyone_part
     - placement
     - +13.7
     - 0
     - -
     - not run
     - -
     - 65.8% utilization
     - part_place_7.rst
   * - top_place_5
     - alcyone_top
     - placement
     - 0.0
     - 0
     - -
     - not run
     - -
     - 443.988 x 619.920 um die
     - top_place_5.rst
   * - part_route_8
     - alcyone_part
     - GDS
     - -
     - -
     - -
     - 959 edges over adjusted capacity, all with free tracks
     - 0 router
     - -
     - part_route_8.rst
   * - part_route_9
     - alcyone_part
     - GDS
     - +56.0 (estimate)
     - 0
     - -22.7 (estimate)
     - -
     - 0 router
     - -
     - part_route_9.rst
   * - part_route_10
     - alcyone_part
     - views (stopped)
     - -
     - -
     - -
     - -
     - 0 router
     - -
     - part_route_10.rst
   * - part_route_11
     - alcyone_part
     - GDS and views
     - +5.7 (flow corners)
     - -
     - +22.0 (flow corners)
     - 1,152 edges over adjusted capacity, all with free tracks
     - 0 router
     - 68.1% utilization
     - part_route_11.rst
   * - part_route_12
     - alcyone_part
     - GDS and views
     - +14.2 (flow corners); +20.6 sign-off
     - 0
     - +12.0 (flow corners); +11.8 sign-off
     - 1,846 edges over adjusted capacity, all with free tracks
     - 0 router; sign-off DRC pass
     - 67.4% utilization, 210,635 cells
     - part_route_12.rst, signoff_part_1.rst
   * - part_route_13
     - alcyone_part
     - GDS and views
     - +17.4 (flow corners); +24.4 sign-off
     - 0
     - +12.0 (flow corners); +11.9 sign-off
     - 2,017 edges over adjusted capacity, all with free tracks
     - 0 router
     - 211,034 cells, port buffers kept
     - part_route_13.rst
   * - part_route_14
     - alcyone_part
     - GDS and views
     - +13.4 (flow corners)
     - 0
     - +11.9 (flow corners)
     - 2,592 tracks on 2,099 edges over adjusted capacity, none short of tracks
     - 0 router
     - 0.671 placed utilization, 208,816 cells
     - part_route_14.rst
   * - top_route_6
     - alcyone_top
     - global route (failed)
     - -57.9 (after the tree)
     - -
     - -
     - 2,319 edges
     - -
     - 443.988 x 619.920 um die
     - top_route_6.rst
   * - top_route_7
     - alcyone_top
     - GDS
     - -1.6 (estimate)
     - -
     - -49.1 (estimate)
     - 0
     - 0 router
     - 469.422 x 619.920 um die
     - top_route_7.rst
   * - top_route_8
     - alcyone_top
     - GDS
     - -164.7
     - -3.32
     - +33.3 (SS)
     - 0
     - 0 router
     - 469.422 x 619.920 um die
     - top_route_8.rst
   * - top_route_9
     - alcyone_top
     - GDS
     - -33.4
     - -0.20
     - +35.1 (SS)
     - 0
     - 0 router
     - 468.666 x 619.920 um die
     - top_route_9.rst
   * - top_route_10
     - alcyone_top
     - GDS and views
     - +8.2
     - 0
     - +9.7
     - 0
     - 0 router
     - 468.666 x 619.920 um die, 43,548 cells
     - top_route_10.rst, signoff_top_1.rst
   * - top_route_11
     - alcyone_top
     - GDS
     - +30.6 (ECO, flow corners); +18.2 sign-off
     - 0
     - +10.9 (ECO, flow corners); +10.5 sign-off
     - 0
     - 0 router
     - 468.666 x 619.920 um die, 43,779 cells
     - top_route_11.rst
   * - top_route_12
     - alcyone_top
     - GDS
     - +36.8 (ECO, flow corners)
     - 0
     - +9.7 (ECO, flow corners)
     - 0
     - 0 router
     - 468.666 x 619.920 um die, 199,220 DEF components
     - top_route_12.rst
   * - top_route_13
     - alcyone_top
     - GDS
     - +19.9 (ECO after repair, flow corners)
     - 0
     - +11.9 (ECO after repair, flow corners)
     - 0
     - 0 router
     - 468.666 x 619.920 um die, 198,156 DEF components
     - top_route_13.rst
   * - top_route_14
     - alcyone_top
     - GDS and views
     - +22.0 (ECO stage, flow corners)
     - -
     - +11.3 (ECO stage, flow corners)
     - -
     - 0 router
     - -
     - top_route_14.rst
   * - part_route_15
     - alcyone_part
     - GDS and views
     - +61.0 (ECO stage, flow corners)
     - -
     - +12.0 (ECO stage, flow corners)
     - -
     - 0 router
     - 0.664 placed utilization
     - part_route_15.rst
   * - part_route_16
     - alcyone_part
     - GDS and views
     - +2.2 (ECO stage, flow corners)
     - -
     - +12.1 (ECO stage, flow corners)
     - -
     - 0 router
     - 0.662 placed utilization, 208,322 cells
     - part_route_16.rst
   * - top_route_15
     - alcyone_top
     - GDS and views
     - +33.4 (ECO stage, flow corners)
     - -
     - +8.7 (ECO stage, flow corners)
     - -
     - 0 router
     - -
     - top_route_15.rst
   * - part_route_17
     - alcyone_part
     - GDS and views
     - +12.5 (ECO stage, flow corners)
     - -
     - +12.1 (ECO stage, flow corners)
     - -
     - 0 router
     - -
     - part_route_17.rst
   * - top_route_16
     - alcyone_top
     - GDS (port path failing)
     - -70.1
     - -0.07
     - -40.6
     - -
     - 0 router
     - -
     - top_route_16.rst
   * - top_route_17
     - alcyone_top
     - GDS and views
     - +22.7
     - 0
     - +12.0
     - -
     - 0 router
     - -
     - top_route_17.rst
   * - top_route_18
     - alcyone_top
     - GDS and views
     - +20.1
     - 0
     - +12.1
     - -
     - 0 router
     - -
     - top_route_18.rst
   * - top_route_19
     - alcyone_top
     - GDS and views
     - +15.8
     - 0
     - +10.6
     - -
     - 0 router
     - -
     - top_route_19.rst
   * - top_route_20
     - alcyone_top
     - GDS and views
     - +43.9
     - 0
     - +11.8
     - -
     - 0 router
     - -
     - top_route_20.rst
   * - part_route_18
     - alcyone_part
     - GDS and views
     - +9.2 (ECO stage, flow corners)
     - -
     - +11.9 (ECO stage, flow corners)
     - -
     - 0 router
     - 431,976 components in the final DEF
     - part_route_18.rst
   * - top_route_21
     - alcyone_top
     - GDS and views
     - +25.2
     - 0
     - +10.3
     - -
     - 0 router
     - 202,415 components in the final DEF
     - top_route_21.rst
   * - part_route_19
     - alcyone_part
     - GDS and views
     - +25.9
     - 0
     - +12.7
     - -
     - 0 router
     - 434,427 components in the final DEF
     - part_route_19.rst
   * - top_route_22
     - alcyone_top
     - GDS and views
     - +23.4
     - 0
     - +12.7
     - -
     - 0 router
     - 200,908 components in the final DEF
     - top_route_22.rst

2. Sign-off runs
================

Each whole run of the sign-off command is one row below. "Not printed"
counts the checks that had printed no line when the run ended.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Ended
     - Failed checks
     - Not printed
     - Record
   * - part 1
     - part_route_12
     - memory limit, after 122 minutes
     - crossings, gatesim, electrical, ir (stale row)
     - routing, clocks, sdc, constrained, exceptions, levels, goals,
       faults
     - signoff_part_1.rst
   * - top 1 and 2
     - top_route_10
     - memory limit; stopped at the close of the pass
     - crossings, electrical, slack (-7.5 ps)
     - most checks (see the record)
     - signoff_top_1.rst
   * - part 2
     - part_route_13
     - machine shut down, after more than 152 minutes
     - gatesim
     - clocks, sdc, constrained, exceptions, levels, goals, faults
     - signoff_part_2.rst
   * - top 3
     - top_route_11 (rebuilt)
     - memory limit, after 141 minutes
     - gatesim, lvs
     - drc, faults, goals, levels
     - signoff_top_3.rst
   * - part 3
     - part_route_13 (rebuilt)
     - completed, 161 minutes
     - record (no row in runs/signoff.csv)
     - none
     - signoff_part_3.rst
   * - part 4
     - part_route_13 (rebuilt)
     - completed, 104 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_part_4.rst
   * - top 4
     - top_route_11 (rebuilt)
     - completed, 102 minutes
     - drc (17,995 markers in 3 rules)
     - none
     - signoff_top_4.rst
   * - top 5
     - top_route_12
     - machine shut down in drc, after about 105 minutes
     - drc (partial, 389 of 583 windows: M4.W.3 8,910, M4.S.2 52, M6.W.2 0)
     - drc (rest), levels, goals, faults, record
     - signoff_top_5.rst
   * - part 5
     - part_route_14
     - completed, 181 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_part_5.rst
   * - top 6
     - top_route_13
     - completed, 196 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_top_6.rst
   * - part 6
     - part_route_16
     - completed, 160 minutes, SIGNOFF FAIL
     - gatesim (4 of 24 items, on a bench that changed during the run)
     - none
     - signoff_part_6.rst
   * - top 7
     - top_route_15
     - completed, 156 minutes, SIGNOFF FAIL
     - gatesim (extremes, a bench fault since mended), levels
     - none
     - signoff_top_7.rst
   * - part 7
     - part_route_17
     - completed, 101 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants on pass_after_pass)
     - none
     - signoff_part_7.rst
   * - top 8
     - top_route_18
     - completed, 75 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants, goals on pass_after_pass; levels on the partition's OPEN)
     - none
     - signoff_top_8.rst
   * - part 8
     - part_route_17 (rebuilt, same DEF)
     - completed, 102 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants on pass_after_pass)
     - none
     - signoff_part_8.rst
   * - top 9
     - top_route_18 (rebuilt, same DEF)
     - completed, 68 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants, goals on pass_after_pass; levels on the partition's OPEN)
     - none
     - signoff_top_9.rst
   * - part 9
     - part_route_17 (rebuilt, same DEF)
     - completed, 107 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_part_9.rst
   * - top 10
     - top_route_19 (rebuilt, same DEF)
     - completed, 93 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_top_10.rst
   * - part 10
     - part_route_17 (rebuilt, same DEF)
     - completed, 110 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants on pass_after_pass)
     - none
     - signoff_part_10.rst
   * - top 11
     - top_route_20 (rebuilt, same DEF)
     - completed, 88 minutes, SIGNOFF OPEN
     - none outside the open items (bench, gatesim, coverage, mutants, goals on pass_after_pass; levels on the partition's OPEN)
     - none
     - signoff_top_11.rst
   * - part 11, first attempt
     - part_route_18 (rebuilt, same DEF)
     - memory limit, after 11 minutes (-j 10)
     - none
     - all checks after equiv
     - release_6.rst
   * - part 11
     - part_route_18 (rebuilt, same DEF)
     - completed, 88 minutes, SIGNOFF PASS
     - none
     - none
     - signoff_part_11.rst
   * - top 12, first attempt
     - top_route_21 (rebuilt, same DEF)
     - memory limit, after 4 minutes (-j 8)
     - none
     - all checks after grid
     - signoff_top_12.rst
   * - top 12
     - top_route_21 (rebuilt, same DEF)
     - completed, 115 minutes (-j 5), SIGNOFF PASS
     - none
     - none
     - signoff_top_12.rst
   * - part 12
     - part_route_19 (rebuilt, same DEF)
     - completed, 121 minutes (-j 6), SIGNOFF PASS
     - none
     - none
     - signoff_part_12.rst
   * - top 13
     - top_route_22 (rebuilt, same DEF)
     - completed, 125 minutes (-j 5), SIGNOFF PASS
     - none
     - none
     - signoff_top_13.rst
   * - part 13
     - part_route_19 (rebuilt, same DEF)
     - completed, 67 minutes (-j 6), SIGNOFF PASS
     - none
     - none
     - signoff_part_13.rst
   * - top 14
     - top_route_22 (rebuilt, same DEF)
     - completed, 88 minutes (-j 5), SIGNOFF PASS
     - none
     - none
     - signoff_top_14.rst
