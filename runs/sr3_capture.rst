=========================================
Capture test of the read path (SR-3)
=========================================

1. What was run
===============

The scan rules (``make test-scan``) ran on copies of the DEFs that
``make handoff`` built from the RTL of commit 05e2c2a, in which the macro
enable is gated by ``scan_en`` after the collar. The DEFs are listed
below.

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256
     - Netlist written from it
   * - alcyone_part.place.def
     - ``555b4f403082``
     - partition, placed
   * - alcyone_top.place.def
     - ``9bf89e74c982``
     - top, placed
   * - alcyone_part.final.def
     - ``494db16603a5``
     - partition, routed (``fb039b55905e``)
   * - alcyone_top.final.def
     - ``60326b6954e3``
     - top, routed (``1083d9118728``)

The routed run was made from an empty folder with the command below, and
the placed run in the same way with the placed DEFs, as CI runs it.

::

    make test-scan SCAN_DIR=$PWD/build/scan/route \
        SCAN_PART_DEF=.../alcyone_part.final.def SCAN_TOP_DEF=.../alcyone_top.final.def \
        SCAN_PART_LEF=.../alcyone_part.lef

The target traces both levels, runs the shift test of each, the capture
test of the partition, and the capture test on the ``select`` and ``read``
fault copies. The maps were then written with ``make scan-map`` and
``make bist-map`` from the routed run.

2. Results
==========

Every step passed, and both fault copies were caught. The tracer lines of
the routed partition and the capture lines read as follows.

::

    816 flops take macro read data, 48 of them through the bank select; 12 flops in the capture set
    scan chain checks passed
    scan capture: PASS, 4 reads, 48 flops through the bank select, 192 bits
    scan mutate: AO32x1_ASAP7_75t_R u_data._1188_ input A2 (u_store.read_bank_data[1] ahead of u_data.g_rotation[0].word_q[5]) tied to 0
    scan capture: read 2, bank 1 address 0x5A (checkerboard): u_data.g_rotation[0].word_q[5] scan_out 0, expected 1
    scan capture: FAIL, 1 mismatches
    scan mutate: u_store.g_bank[0].g_slice[2].u_sram.u_macro rd_out[4] cut from _4600_, which is tied to 1; through the bank select it reaches u_data.g_rotation[0].word_q[45]
    scan capture: read 0, bank 0 address 0x5A (checkerboard): u_data.g_rotation[0].word_q[45] scan_out 1, expected 0
    scan capture: FAIL, 1 mismatches

The results of both runs are given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Placed DEFs
     - Routed DEFs
   * - Partition shift test
     - passed, 12 chains, 3,395 shifts
     - passed, 12 chains, 3,395 shifts
   * - Top shift test
     - passed, 54 chains, 3,395 shifts
     - passed, 54 chains, 3,395 shifts
   * - Capture test, design
     - passed, 192 bits
     - passed, 192 bits
   * - Capture test, ``select`` copy
     - failed, 1 mismatch
     - failed, 1 mismatch
   * - Capture test, ``read`` copy
     - failed, 1 mismatch
     - failed, 1 mismatch
   * - Whole target
     - 3 min 11 s
     - 3 min 44 s

The rule that judges a fault copy was seen to fail twice on the placed
netlist. A copy with ``rd_out[0]`` of the bank 0, slice 1 macro tied to 1
passed the capture test, so the target failed with "the capture test
passed on the faulty copy". A netlist cut off after 2 MB failed it with
"the capture run ended without a verdict". A hand-edited copy of the routed
netlist, in which the hold gate of one macro takes 1 in place of the
inverted ``scan_en``, failed the capture test with 2,823, 1,689, 1,638,
1,625 and 705 enabled macro edges in the five shift windows and 64
differing bits in reads 0 and 3.

3. Not checked
==============

The capture clocks ran at the 100 MHz of the shift, without timing, so
the test says nothing of the read path's delay. The top runs the shift
test only, and no capture sequence runs through the top's ports. Faults
in the 672 read data bits that pass no bank select to a flop are left to
self-test at the capture registers. The test covers the rotation-0 word
register and no other flop of the data controller. The fault copies hold
one fault of each kind; other gates of the bank select were not mutated.
