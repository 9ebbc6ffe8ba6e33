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
