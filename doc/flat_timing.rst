==========================
Alcyone-QRD flat timing
==========================

The top ``alcyone_top`` is signed off with the Liberty views of the
hardened partition, so its slack leaves out every path inside the four
copies of ``alcyone_part`` and takes the views' arcs for every path that
crosses their edge. Flat timing reads both netlists and the parasitics of
each copy, and times the whole chip with the partitions' inner registers in
one timer session per mode and corner. ``make check-flat`` runs the six
sessions (func, shift and bist, each at the slow and the fast corner) with
``flow/flat_timing.tcl``, and ``scripts/flat_timing.py`` judges their
reports.

1. Design under timing
======================

The top contains four copies of the partition (204.77 x 304.56 um). Their
placement in the routed top's DEF (469.42 x 619.92 um) is listed below. The
west copies are mirrored about the vertical axis.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Side
   * - ``u_part0``
     - 2.16, 2.16
     - FN
     - south-west
   * - ``u_part1``
     - 262.49, 2.16
     - N
     - south-east
   * - ``u_part2``
     - 2.16, 313.20
     - FN
     - north-west
   * - ``u_part3``
     - 262.49, 313.20
     - N
     - north-east

One extraction of the partition serves all four copies, because a mirrored
copy keeps the length, layer and neighbours of every wire. Each copy is
annotated from that SPEF under its own instance (``read_spef -path``), and
the nets that cross a copy's edge are joined with the top's part of the net
into one network. In run A of section 6 a partition output net
(``rebuffer24794/Y`` to ``scan_out[11]`` of ``u_part3``) carried 7.30 fF
from the partition's SPEF and 3.80 fF from the top's, and the timer loaded
its driver with 11.60 fF including the receiver's pin.

2. Inputs
=========

Each level is read from a folder that holds ``layout/final.v`` and
``parasitics/SS.spef`` and ``parasitics/FF.spef``, as a sign-off run of that
level leaves them. Sign-off names its corners after the kit's (SS, TT, FF),
and its SPEF files with them. The make variables are listed below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``FLAT_PART_DIR``
     - ``build/signoff/alcyone_part``
     - partition netlist and parasitics
   * - ``FLAT_TOP_DIR``
     - ``build/signoff/alcyone_top``
     - top netlist and parasitics
   * - ``FLAT_CLOCKS``
     - ``propagated``
     - ``ideal`` for a layout without a clock tree
   * - ``FLAT_DIR``
     - ``build/flat``
     - reports in ``FLAT_DIR/run``
   * - ``FLAT_TIMER``
     - ``sta`` (the tools include sets the router's timer)
     - command that runs the session script
   * - ``FLAT_THREADS``
     - 4
     - threads of each session

Before sign-off has run, ``make flat-inputs`` writes the same two folders
from the DEFs of a flow stage (``FLAT_STAGE`` = ``place`` or ``final``, or
``FLAT_PART_DEF`` and ``FLAT_TOP_DEF``). A placed layout gets parasitics
estimated from placement, with the clock nets included, and a routed one is
extracted with the platform's ``rcx_patterns.rules``. The top's DEF is read
with the partition's LEF and slow view from ``FLAT_VIEWS``.

The cells are timed with the ASAP7 NLDM libraries of the RVT, LVT and SLVT
flavours at SS (slow) or FF (fast), and the SRAM with
``fakeram_256x128.lib``, its only view, which the top's SDC derates by 10%
either way. The SEQ libraries are read from copies whose clock-gate arc has
lost the condition ``(ENA) + (!ENA * SE)``. In OpenSTA that condition
disables the default arc once case analysis holds SE at 1, and every
register behind the gate would go unclocked in shift mode. Sign-off times
with the same change.

The tools include selects the router's timer and gives it one setting
(``FLAT_TIMER_SETUP``). By default that timer adds delay where several
inputs of a gate carry one signal and may switch together, which
sign-off's OpenSTA does not. On the routed partition alone (func, slow) the
path into ``u_channel.u_norm_sort.energy[2][19]$_DFFE_PP_/D``, through six
adders, read -9.41 ps that way, 26.82 ps with the setting, and 26.91 ps in
OpenSTA. The worst setup slack of the partition read 15.24 ps against
OpenSTA's 15.30 ps, and the worst hold slack 21.01 against 20.95 ps.

3. Session
==========

Each session runs these steps:

1. reads the libraries of the corner, the partition netlist and the top
   netlist, and links ``alcyone_top`` with its module hierarchy;
2. finds the four copies by their cell (``ref_name == alcyone_part``) and
   stops unless there are exactly four;
3. reads the top's SPEF, then the partition's SPEF once for each copy with
   ``-path``;
4. sources ``constraints/alcyone_top.MODE.sdc`` with the clock tree taken as
   built and the copies' registers hidden from the mean clock arrival, and
   adds the case values of section 4;
5. propagates the clocks, selects on-chip variation and enables recovery,
   removal and clock-gating checks;
6. writes ``annotation.rpt`` and ``unannotated.rpt`` (each driver without
   parasitics, with its kind), ``setup.rpt`` and ``hold.rpt`` (the 20 worst
   paths of each path group), ``copies.rpt`` (the worst setup and hold
   slack at the D and SI pins of each copy) and ``summary.rpt``, whose last
   line is ``complete``.

4. Constraints in flat timing
=============================

The mode SDCs of the top were written for the top with the partitions as
macros. Read flat, they name the partitions' inner registers through the
clocks (uncertainty, derates, the crossing bounds of
``alcyone_top.async.sdc``), which both levels set to the same values. The
case values on ``scan_en`` and ``test_mode`` reach the copies through their
ports. In func mode the SE pins of the flops in ``u_part1`` were seen at
logic 0 by case propagation, and no timed path ran through them. The
partitions' own port budgets no longer apply, since their ports are now
internal nets. Two items had to change.

The collar select of each partition comes from its own input register
``bist_mode_q$_DFF_P_``, and the top's case value on
``u_bist_ctrl.bist_mode$_DFF_P_/QN`` stops at that register. Without a
value there, the functional and the self-test paths of the collars would
both be timed in every mode. The session sets the register's QN in each
copy to 1 in func mode and 0 in bist mode, as the partition's mode SDCs do.
The same lines could stand in ``alcyone_top.func.sdc`` (and with 0 in
``alcyone_top.bist.sdc``), guarded so that the top's own sign-off, where the
pins do not exist, is unchanged::

    if {[llength [get_pins -quiet {u_part*/bist_mode_q$_DFF_P_/QN}]]} {
        set_case_analysis 1 [get_pins {u_part*/bist_mode_q$_DFF_P_/QN}]
    }

The top's port budgets are set against the register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off helper). In the top's
own sign-off only the spine's registers count. Read flat, the copies'
registers entered the mean too. In a session of run B made that way, the
reference moved to
``u_part0/u_lanes.g_lane[2].u_lane.held_re[1][36]$_DFF_P_/CLK``, whose
clock arrived at 828.53 ps against 643.28 ps at the spine register that
launched the path, and the top's output ports missed hold by up to
18.67 ps (func, slow), which the top's own constraints do not ask for. The
session therefore hides the copies' registers from that search while the
SDC is read, and the reference returned to a spine register
(``u_merge.receive_entry[1][3][15]$_DFFE_PP_/CLK``). The helper belongs to
sign-off, so this stays in the session.

5. Verdict
==========

``scripts/flat_timing.py run`` writes ``flat_timing.json`` (every figure,
the 20 worst setup and hold paths and the per-copy slack of each session)
and ``flat_timing.txt`` (one line a session) into ``FLAT_DIR/run``, and
exits 1 on any of these faults:

.. list-table::
   :header-rows: 1

   * - Fault
     - Seen as
   * - negative slack
     - worst setup or hold slack below 0 in any session
   * - missing input
     - a netlist or SPEF of either level absent (no session starts)
   * - crashed session
     - the timer's exit code is not 0, or its log has an error line
   * - stopped session
     - ``summary.rpt`` missing or without its closing line
   * - unread report
     - a report missing, without a path, with slack INF, or whose worst path
       differs from the worst slack
   * - unannotated driver
     - a driver without parasitics that is not explained below
   * - missing copy
     - fewer than four copies, or a copy without a timed register input

A driver without parasitics is explained if it is a tie cell (a constant),
or drives no net or a net without load. With ``FLAT_CLOCKS = ideal`` the
clock nets are explained too, since an ideal clock takes no wire delay. Any
other kind fails the session. Reports of an earlier run are deleted before
a session starts, so a timer that writes nothing can't pass on old files.
``tests/test_flat_timing.py`` holds each fault to a failing verdict, from
the report excerpts in ``tests/cases/flat_timing/``.

6. Runs
=======

Neither level had passed sign-off when these runs were made. Four sets of
data were timed with the router's timer at 4 threads, each session in 17 to
53 s and up to 4.1 GB of memory. They are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
     - Clocks
     - Instances
   * - A
     - placed DEF, parasitics estimated from placement
     - placed DEF, parasitics estimated from placement
     - ideal
     - 838,671
   * - B
     - routed DEF, SPEF of sign-off's extraction
     - DEF after the clock tree, parasitics estimated from placement
     - propagated
     - 862,662
   * - C
     - routed DEF, SPEF of sign-off's extraction
     - routed DEF, SPEF of sign-off's extraction
     - propagated
     - 863,270
   * - D
     - a later routed layout, from a whole sign-off run of the partition
     - as in run C
     - propagated
     - 940,618

Run A is placement data throughout, on the east copies' earlier origin of
237.06 um. Runs B and C share one routed partition, whose netlist and SPEF
(SS and FF) were written by ``signoff run`` with ``--only parasitics`` on a
copy of its DEF. The routed top of runs C and D was written the same way.
Run D takes the partition's netlist and SPEF from a whole sign-off run of
the partition that was still going on, whose layout is later than the one
the top was built with. The routed top may also have been built against
partition views older than the partition of runs B and C. None of these
runs is a sign-off figure. The worst slack of each session is listed below
(ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, A
     - Hold, A
     - Setup, B
     - Hold, B
     - Setup, C
     - Hold, C
     - Setup, D
     - Hold, D
   * - func
     - slow
     - -578.27
     - 1.34
     - -309.08
     - -29.17
     - -488.19
     - -21.16
     - -542.91
     - -3.28
   * - func
     - fast
     - -150.31
     - -5.07
     - -73.23
     - -36.25
     - -108.35
     - -25.71
     - -103.41
     - -25.54
   * - shift
     - slow
     - 686.56
     - 1.34
     - 739.11
     - -51.28
     - 795.29
     - -40.83
     - 795.29
     - -40.83
   * - shift
     - fast
     - 771.75
     - -5.07
     - 797.24
     - -70.61
     - 825.59
     - -45.72
     - 825.59
     - -45.72
   * - bist
     - slow
     - -578.27
     - 1.34
     - -309.08
     - -29.17
     - -488.19
     - -21.16
     - -542.91
     - -3.28
   * - bist
     - fast
     - -150.31
     - -5.07
     - -73.23
     - -36.25
     - -108.35
     - -25.71
     - -103.41
     - -25.54

Every session fails on negative slack, but shift at slow in run A. In every
run the worst setup paths run from partition registers through the scan chains'
last stage to the top's ``scan_out`` ports (run C, func, slow:
``u_part2/u_queue.out_data[165]$_DFFE_PP_`` to ``scan_out[40]``, -488.19 ps),
and from ``scan_in`` ports to the copies' SI pins, all with the 380 ps scan
budget of the top's SDC. The SI pin of ASAP7's scan flops has setup and
hold arcs without a condition beside those that name SE, so these paths
are timed in every mode. The hold misses of run C are at the SI pins of
``u_part0`` from ``scan_in`` (-25.71 ps, fast) and, in shift mode, at the
ring-to-core synchronizer (``u_ring_spine.control[1]`` to
``u_control_sync.stage_first[1]``, -45.72 ps, fast), which the shift SDC
times because both clocks are in phase there. func and bist give the same
figures, since no worst path passes a collar. Run D, with the later
partition, fails in the same places: -542.91 ps setup into ``scan_out[40]``
(func, slow) and -25.54 ps hold from ``scan_in[22]`` into ``u_part1``
(func, fast).

The worst slack at the register inputs of each copy in run C is listed
below for func mode (ps). The paths that end there start inside the copy,
at the top's registers or at the top's ports.

.. list-table::
   :header-rows: 1

   * - Copy
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``u_part0``
     - 15.24
     - -21.16
     - 267.92
     - -25.71
   * - ``u_part1``
     - 15.24
     - 5.63
     - 267.69
     - -16.10
   * - ``u_part2``
     - -209.51
     - 21.01
     - 104.61
     - 2.69
   * - ``u_part3``
     - -185.82
     - 21.01
     - 120.55
     - -0.07

The south copies' worst setup slack, 15.24 ps, is the partition's own worst
path, and equals the figure of the partition timed alone with the same
timer. The north copies lose setup on the paths from the spine, and
``u_part0`` loses hold on the paths from ``scan_in``. Inside a copy, hold at
the two worst end points of the partition's own timing (func, fast: 8.61 ps
at ``u_lanes.g_lane[4].u_lane.held_re[4][22]$_DFF_P_/SI`` and 8.63 ps at
``...mu_a0_im[0]$_DFF_P_/SI`` in sign-off's timer) came out at 8.62 and
8.61 ps in each of the four copies in run B. The loss of 4 to 6 ps of hold
inside a block that the sign-off command's closing notes give for flat
timing was not seen here.

Every unannotated driver was explained. Runs C and D had 743 and 699, all
unused adder outputs (CON and SN) without a load. Runs A and B had 3,541
and 9 tie cells besides, whose nets the placement estimate leaves out.

OpenSTA (``sta``) timed run A at func and slow with the same script. Its 20
worst setup slacks agreed with the router's timer within 0.1 ps (-578.19
against -578.27 ps), and it found the same 4,237 unannotated drivers. It
needed 7 minutes 24 s for the setup report alone, where the router's timer
took 20 s for the whole session, so the tools include selects the latter.
On run B an OpenSTA session (func, fast) grew to 13.9 GB in 40 minutes and
was ended by the system's memory limit while other jobs ran. The check
reported it as ``session ended with -9`` and failed.

The top of run C was also extracted by ``make flat-inputs`` with
``FLAT_STAGE = final``, which uses the router's own extraction. With that
SPEF, func at slow gave -491.08 ps setup and -22.28 ps hold, against
-488.19 and -21.16 ps with sign-off's extraction.

6.1 Bad inputs
--------------

The check was run three times on run A's data with a damaged partition
SPEF of the fast corner. make stopped with exit 2 each time, and the
verdict was fail.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``FF.spef`` missing
     - all six sessions fail with ``missing input .../parasitics/FF.spef``,
       and none starts
   * - ``FF.spef`` cut off inside a net
     - the three fast sessions end with exit 1 on ``STA-1670 ... syntax
       error at the end of the file``, and the slow ones are judged as usual
   * - ``FF.spef`` cut after 150,000 of its nets
     - the three fast sessions fail with 246,980 unexplained unannotated
       drivers (the first ``u_part0/remap27933/Y``)

6.2 Run E: partition routing run 13 and top routing run 11
-----------------------------------------------------------

Run E times the layouts of the first full pass: the partition's
``layout/final.v`` and SPEF (SS, FF) as whole sign-off run 4 of the
partition wrote them, and the top of routing run 11 extracted by
``make flat-inputs FLAT_STAGE=final`` (the router's own extraction, which
read within 3 ps of sign-off's on run C). It was made with::

    make check-flat FLAT_TOP_DIR=build/flat/final/alcyone_top FLAT_DIR=build/flat/r13_11

Six sessions of 18 to 22 s at 4 threads; verdict pass. The worst slack of
each session is listed below (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Unannotated drivers
   * - func
     - slow
     - 24.28
     - 27.33
     - 707
   * - func
     - fast
     - 189.91
     - 10.92
     - 707
   * - shift
     - slow
     - 765.57
     - 27.33
     - 707
   * - shift
     - fast
     - 807.49
     - 10.92
     - 707
   * - bist
     - slow
     - 24.28
     - 27.33
     - 707
   * - bist
     - fast
     - 189.91
     - 10.92
     - 707

The worst setup path at slow is inside each copy
(``u_channel.g_boundary[0].u_boundary.after[11]`` to
``...u_recip.check_low_2[11]``, 24.28 ps in all four), against 24.36 ps for
the partition timed alone in its whole sign-off run 4. The worst hold at
slow is inside each copy too (``u_lanes.g_lane[3].u_coef.shift_amount[1]``
to ``[2]``, 27.33 ps). At fast the worst setup path runs in the spine, from
``u_merge.receive_entry[3][1][121]`` to the lockup latch ``scan_lockup_5``
(189.91 ps), and the worst hold path too
(``u_in_port.slot_data[0][94]`` to ``slot_data[1][94]``, 10.92 ps); the
copies' own worst hold at fast is 11.85 ps in func mode and 11.92 ps in
shift mode, as in the partition's sign-off run 4 (11.85 and 11.92 ps). The scan-port paths that failed runs A to D pass: the
``scan_out[40]`` path from ``u_part2/u_queue.out_body[224]`` has 204.15 ps
at fast and does not reach the 20 worst paths at slow. In shift mode at
slow the worst setup figure is the reset input ``rst_n`` into the core
reset synchronizer (765.57 ps), since the shift clock is slow. All 707
unannotated drivers are unused adder outputs without a load.

6.3 Run F: the outputs of the whole sign-off runs
-------------------------------------------------

Run F is ``make check-flat`` with its defaults (``FLAT_DIR`` set to
``build/flat/so4``), on the netlists and SPEF that the partition's whole
sign-off run 4 and the top's whole run 4 wrote, both on routing runs 13
and 11. Six sessions of 18 to 22 s at 4 threads; verdict pass. The worst
slack of each session is listed below (ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Unannotated drivers
   * - func
     - slow
     - 18.96
     - 27.33
     - 707
   * - func
     - fast
     - 167.72
     - 10.53
     - 707
   * - shift
     - slow
     - 766.92
     - 27.33
     - 707
   * - shift
     - fast
     - 807.59
     - 10.53
     - 707
   * - bist
     - slow
     - 18.96
     - 27.33
     - 707
   * - bist
     - fast
     - 167.72
     - 10.53
     - 707

With the top extracted by sign-off, the worst setup path at slow runs from
the port ``scan_in[50]`` into the SI pin of
``u_part3/u_channel.u_row_scale.top_re_3[14]`` (18.96 ps, against the
380 ps scan budget of the top's SDC); inside the copies the worst is
24.28 ps, as in run E. At fast the worst setup path is again
``u_merge.receive_entry[3][1][121]`` to ``scan_lockup_5`` (167.72 ps), and
the worst hold path ``u_in_port.slot_data[0][94]`` to ``slot_data[1][94]``
(10.53 ps, against 10.51 ps for the top's own sign-off run 4). The copies'
own hold at fast is 11.85 ps in func mode and 11.92 ps in shift mode.

6.4 Run G: partition routing run 14 and top routing run 13
-----------------------------------------------------------

Run G times the rebuilt layouts (the partition's trimmed SRAM supply
vias): the partition's ``layout/final.v`` and SPEF as its whole sign-off
run 5 wrote them, and the top of routing run 13 extracted by
``make flat-inputs FLAT_STAGE=final``, as for run E. It was made with::

    make check-flat FLAT_TOP_DIR=build/flat/final/alcyone_top FLAT_DIR=build/flat/r14_13

Six sessions of about 40 s at 4 threads, beside the top's whole sign-off
run 6; verdict pass. The worst slack of each session (ps)::

   mode   corner  setup ps  hold ps unannotated  verdict
   func   slow       20.61    26.92         675  pass
   func   fast      179.70    11.82         675  pass
   shift  slow      706.39    26.92         675  pass
   shift  fast      779.10    11.82         675  pass
   bist   slow       20.61    26.92         675  pass
   bist   fast      179.70    11.82         675  pass

The worst setup path at slow is inside each copy
(``u_channel.g_boundary[0].u_boundary.after[11]`` to
``...u_recip.check_low_2[17]``, 20.61 ps in all four), against 20.68 ps for
the partition alone in its sign-off run 5. At fast the worst setup path
runs in the spine from ``u_merge.receive_entry[3][1][110]`` to the lockup
latch ``scan_lockup_5`` (179.70 ps), and the worst hold path lies inside
``u_part0`` (``u_lanes.g_lane[3].u_coef.out_coef1_im[6]`` to
``u_coef2_hold.g_shift.stage[0][6]``, 11.82 ps, against 11.81 ps for the
partition alone). The 675 unannotated drivers of the slow func session
are all marked ``open`` in ``unannotated.rpt``: 643 adder carry outputs
(CON) and 32 sum outputs (SN) without a load.
Run H repeats it on the top's own sign-off outputs.

6.5 Run H: the outputs of the sign-off runs of the rebuilt layouts
------------------------------------------------------------------

Run H is ``make check-flat FLAT_DIR=build/flat/so6`` with the other
defaults, on the netlists and SPEF that the partition's whole sign-off
run 5 (partition routing run 14) and the top's whole run 6 (top routing
run 13) wrote; the top's run was still in its DRC check, and its netlist
and SPEF had been written two hours before. Six sessions at 4 threads;
verdict pass. The worst slack of each session (ps)::

   mode   corner  setup ps  hold ps unannotated  verdict
   func   slow       20.61    26.92         675  pass
   func   fast      161.31    11.47         675  pass
   shift  slow      711.83    26.92         675  pass
   shift  fast      781.18    11.47         675  pass
   bist   slow       20.61    26.92         675  pass
   bist   fast      161.31    11.47         675  pass

With the top extracted by sign-off, the worst setup path at slow is the
one of run G inside each copy (20.61 ps). At fast the worst setup path is
``u_merge.receive_entry[3][1][110]`` to ``scan_lockup_5`` (161.31 ps) and
the worst hold path lies in the spine, ``u_merge.read_select[1][1][0]`` to
``u_merge.receive_entry[1][5][54]`` (11.47 ps).

6.6 Run I: the current layouts
------------------------------

Run I is ``make check-flat`` with its defaults, on the netlists and SPEF
that the partition's whole run 6 (partition routing run 16) and the
top's whole run 7 (top routing run 15) wrote, on 2026-12-23 from 18:27 to
18:33 UTC. Six sessions at 4 threads; verdict pass. The worst slack of
each session (ps)::

   mode   corner  setup ps  hold ps unannotated  verdict
   func   slow        5.98    29.85         671  pass
   func   fast      176.32     8.41         671  pass
   shift  slow      741.10    29.85         671  pass
   shift  fast      795.27     8.41         671  pass
   bist   slow        5.98    29.85         671  pass
   bist   fast      176.32     8.41         671  pass

At slow the worst setup path is the partition's own, lane 3's
``u_coef.kappa_mant[2]`` to ``u_coef.product_im[22]`` in ``u_part0`` and
``u_part1`` (5.98 ps, the partition alone gave 5.9 ps). At fast the worst
hold path lies in the spine, ``u_merge.read_select[1][3][0]`` to
``u_merge.receive_entry[1][1][103]`` (8.41 ps, the top's run 7 gave
8.39 ps), and the worst setup path runs from ``u_merge.read_select`` to
``scan_out[3]`` (176.32 ps). All 671 unannotated drivers are marked
``open`` (outputs without a load).

7. Open items
=============

Run F, ``make check-flat`` with its defaults on the outputs of the whole
sign-off runs of both levels, passes in every session on the layouts of
partition routing run 13 and top routing run 11. On the current layouts
(partition run 14, top run 13) runs G (the top extracted by the router)
and H (the sign-off runs' outputs) passed in every session, and on the
layouts of partition run 16 and top run 15 run I passes in every
session. Runs A to D, on earlier layouts, fail on the scan-port paths of
section 6. The check's verdict rests on the 20 worst paths and the worst
slack of each session; paths beyond those were not read.
