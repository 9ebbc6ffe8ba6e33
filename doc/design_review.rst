=============================
Alcyone-QRD design review
=============================

Before design work the plan was taken apart by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the hazards
of the design itself. Findings DR-1 to DR-8 come from that review, and
SR-1 to SR-3 from a second review of the plan after those fixes. Each
finding and its outcome is listed below. Bench runs are those of the
testbench plan in the specification (chapter 14, Verification), and the
model test is ``tests/test_model.py``. The status gives the results of the
first full pass: the RTL of commit 7023e7e, partition routing run 12, top
routing run 10 and the whole sign-off runs of both levels recorded in
runs/signoff_part_1.rst and runs/signoff_top_1.rst. SR-3 was closed later,
on the RTL of commit 05e2c2a and the layout named in its row.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-1
     - A data beat follows the last channel beat at once. The matrices
       still in the lanes hold their slots for up to ``Lc`` cycles while
       the first vectors need every slot, and 42 ``R`` beats and 83
       vector beats fall due within 83 cycles. A vector then overtakes
       the last ``R``, and the fixed merge cannot form beats in tone
       order. A channel pass that follows data at once overlaps in the
       same way.
     - serious
     - Drain rule. No vector enters a partition until the last matrix of
       the pass has left its lanes, and no matrix until the last vector
       has. The spine holds the first data beat until every ``R`` of the
       pass has left, at most ``Lc - Lv`` cycles once per packet. Vector
       latency counts from acceptance.
     - Bench runs ``data_after_channel`` and ``channel_after_data``
       (order, gap and latency)
     - Both pass. The gap from channel to data beats is 133 cycles, and
       the first matrix after data takes 168 cycles.
   * - DR-2
     - ``mu = b / a`` is a ratio of two Rayleigh entries. Over 200,000
       sorted tones the largest ``|mu|`` exceeded 16 in 1.6% of tones and
       reached about 2^10, so no 16-bit fixed format of ``mu`` reaches
       45 dB. One exponent per column for ``kappa`` left 3 of 40 passes
       below 45 dB (worst 39.4 dB), the replay words grew by up to 10
       bits, and a zero column, which sorts first, gave 0/0.
     - serious
     - Each rotation takes the form that keeps ``|mu|`` bounded and
       records it in a swap bit. ``mu`` has an exponent per column and
       ``kappa`` one per rotation, and the record layout was recomputed.
       The lanes carry guard bits. A zero pivot gives the identity
       rotation (row scale as in SR-1).
     - ``tests/test_model.py`` (``test_accuracy_twenty_passes``,
       ``test_all_zero_matrix``, ``test_one_lsb_columns``,
       ``test_full_scale_orthogonal_columns``) and bench run ``extremes``
     - The model test (19 cases) and ``extremes`` pass.
   * - DR-3
     - A vector beat holds two tones with four 4-bit row exponents each,
       32 bits that do not fit the 24-bit sideband beside the tone and
       kind. A diagonal entry of ``R`` for full-scale orthogonal columns
       is ``sqrt(8)`` times 32,767, beyond 16 bits.
     - serious
     - The normalization applies the row scales in full. ``R`` and ``z``
       leave at a fixed scale of 2^-2 with no exponent, and the sideband
       holds the tone, the kind and, on an ``R`` beat, the column order.
     - Bench run ``extremes`` (full-scale orthogonal columns and
       full-scale vectors, values and sideband fields)
     - ``extremes`` passes.
   * - DR-4
     - A core reset clears the credit and in-flight state, which closes
       every partition clock gate about two edges before the synchronous
       reset arrives. The partition's flops keep their old state, and
       ``out_valid`` follows a stale queue.
     - serious
     - Every partition clock gate is forced open from one edge after
       the core reset synchronizer asserts, one edge ahead of any
       partition reset register, and for the depth of the reset
       distribution after release.
     - Bench runs ``reset_channel`` and ``reset_data``, the four-state
       reset simulation of both levels (``make test-reset``) and a
       gate-level simulation from random and all-ones start states
     - Both bench runs pass. The four-state reset simulation found the
       partition's ``out_kind``, ``out_tone`` and ``out_order`` and the
       top's ``out_side`` bit 11 unknown in all 600 samples after reset,
       because the output queue's sideband register and the merge's
       vector flag had no reset. Both have one since commit 7023e7e, and
       the test passes with every control output known. The gate-level
       reset test (``make test-reset-gate``) runs the same sequence on the
       hand-off netlists of both levels with every flop starting at 1, at
       0 and from a seeded random draw, and checks the four partitions
       inside the top as well. All three passed on the netlists of
       partition routing run 13 and top routing run 11 (in_ready 11
       cycles after release, 0 errors in 600 cycles). A copy with one
       root clock gate's enable tied low, and one with a partition's
       reset pin tied low, both failed it.
   * - DR-5
     - A core reset in mid-data clears the record-valid state, and the
       next data beat waits for records that only a later channel pass
       can write, so ``in_ready`` never rises. A core reset in mid-pass
       restarts the tone count at half a matrix or at tone 1,000.
     - serious
     - After a core reset the input accepts and discards beats until one
       marked first of pass. Data beats with no complete channel pass
       since the reset are accepted and discarded, never held.
     - Bench runs ``reset_channel`` and ``reset_data``, each with a beat
       offered in the first cycle after release
     - Both pass, with ``in_ready`` high 13 cycles after release.
   * - DR-6
     - The top's 2% share of the IR drop with one feed point per bump at
       a 50 um pitch. That arrangement has been measured at 2.7% for
       1.6 W/mm^2 with the same tools, and the plan's own figures (about
       54,000 flops at 1.175 GHz and 48 mW of SRAM) put the block above
       that density.
     - serious
     - Each bump is modelled as feed points along the M9 straps under its
       16 um pad. Power is measured at placement to size the M8 and M9
       mesh before routing. The split of 1% and 2% stands.
     - Static IR-drop check of the sign-off command at both levels, with
       the bump map from the floorplan script, and a placement-stage power
       estimate
     - The top generator writes the bump map, which sign-off reads from
       the committed copy, and the placement-stage power estimate is
       4.04 W. The partition's whole sign-off run measured 0.17% on VDD and
       0.19% on VSS against its 1% share. No top-level drop result exists
       yet, because the top's sign-off runs had not reached that check.
   * - DR-7
     - Two 145 um partitions and a 30 um spine make 320 um, wider than
       the 316 um top of the plan.
     - minor
     - The top outline is derived as twice the partition width plus spine
       and margins, by twice the height plus channel and margins, about
       324 x 446 um, and fixed at RTL freeze.
     - ``flow/floorplan_top.py`` derives the outline, and
       ``scripts/check_targets.py`` checks the channels and the spine
     - The spine was widened from 30.1 to 53.95 um for the nets along it
       (top routing run 6 overflowed at 30 um), so the top of the first
       full pass is 468.666 x 619.920 um (top routing run 10). The target
       check passes on the routed DEFs of both levels.
   * - DR-8
     - Choosing ``LANES`` by the cell count nearest 70,000 can pick four
       lanes where six fit, and the channel pass then takes 5.3 us.
     - minor
     - No change to the rule. Six lanes are built. The partition is far
       above 70,000 cells at six lanes and fewer lanes would not bring it
       near, so the rule keeps six. A lower value would leave the
       channel-pass goal as a listed miss with its figure.
     - Run record "First synthesis of both levels", section 3 (Sizing
       rule for LANES), with the cell count at each value tried
     - Six lanes are built. The channel pass from idle takes 4,227
       cycles against 4,230 in the workload run, and a pass behind a
       pass misses the target by 5 cycles (specification, section 6.3).
   * - SR-1
     - A zero column makes the zero-pivot rule of the plan
       (``g_k = 0``) discard the row. For an ``H`` with one zero column
       and the columns (0.5, 0, 0, 0), (0, 0.6, 0, 0) and (0, 0, 0.7, 0),
       all three streams are lost.
     - serious
     - For a zero pivot ``r_kk = 0`` and ``g_k = sqrt(d_k)`` with unit
       phase, so ``R^H R = H^H H`` holds.
     - ``tests/test_model.py`` (``test_zero_column_keeps_other_rows``,
       ``test_dependent_columns``) and bench run ``extremes``
     - The model test and ``extremes`` pass.
   * - SR-2
     - Self-test overwrites the factor store, yet later data beats would
       use it. A channel pass accepted during self-test would lose its
       writes. A start bit still set across a core reset could start the
       test again.
     - serious
     - A start request lowers ``in_ready`` and drains the partitions
       before the march. After the test the channel set is cleared, so
       data beats are discarded until a new channel pass is complete.
       The test starts only on a rising edge of the synchronized start
       bit, and the edge detector leaves reset at 1.
     - Bench run ``bist`` (clean and faulty self-tests)
     - Passes, in 5,135 and 5,173 self-test cycles.
   * - SR-3
     - Neither scan nor self-test observes the branch of the macro read
       data that passes through the bank select to the lanes' operand
       multiplexers, so a stuck bank-select input passes both tests.
     - serious
     - The macro enable is gated after the collar by ``scan_en``, so no
       macro access happens while the chains shift. Self-test writes a
       checkerboard and its complement, and scan loads issue four record
       reads that take the words through the bank select into the
       rotation-0 word register (``word_q``), whose 48 flops are shifted
       out and compared. Those flops take read data bits 0 to 42 of slice
       0 and 2 to 6 of slice 2 in each bank, and no other read data bit
       passes the bank select to a flop. The test showed no need for a
       further RTL change. The capture clocks run at the shift rate, so
       the delay of the path is left to the timing checks.
     - Capture test in ``make test-scan`` (specification chapter 11,
       section 7), run in CI on the placed DEFs
     - Fixed. On the netlist written from the routed partition DEF
       (``494db16603a5``) all 192 compared bits pass, and both fault
       copies fail (a bank flag input tied to 0, a read bit tied to 1).

The same review found the following parts of the plan sound: the
eight-deep rotation chain fits a modulo schedule at every legal ``LANES``
within the 40-cycle bound, the rotations give a unitary transform and an
upper-triangular ``R`` with a real diagonal, the bank split never collides
at a pass boundary, March C- over two backgrounds takes about 5,200
cycles, the macro channels hold the collars, capture registers and hold
buffers, the macro read path and the spine segments fit the period, and
the M6 and M8 straps stay aligned under mirroring.
