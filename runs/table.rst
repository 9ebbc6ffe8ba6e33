=============
Table of runs
=============

1. Runs
=======

Each run of a level is one row of the table below, with the last stage it
reached. Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) in the
functional mode, and hold slack is at the fast corner. Figures of a netlist
come from the synthesis estimate of the layout, with ideal clocks, so they
are estimates. Area is the standard-cell area with the six SRAMs of a
partition where they are present. A dash marks a figure that the stage does
not give.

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
     - synthesis.rst, section 2
   * - synth_1
     - alcyone_top
     - synthesis
     - +3
     - -
     - -
     - -
     - -
     - 5,176
     - synthesis.rst, section 2
   * - synth_2
     - alcyone_part
     - synthesis
     - -255
     - -426
     - -
     - -
     - -
     - 43,993
     - synthesis.rst, section 3
   * - synth_2
     - alcyone_top
     - synthesis
     - +3
     - -
     - -
     - -
     - -
     - 5,235
     - synthesis.rst, section 3
