=====================================
Hand-off timing, runs 1 to 4
=====================================

1. What was run
===============

``make check-handoff-timing`` times the top from its hand-off folder
alone, in six sessions of the timer named by the tools include (4
threads), one mode and one corner each. A session reads the top's
hand-off netlist, the SPEF of its corner and the mode's SDC as handed
off, with the partition's hand-off Liberty of that corner and its LEF.
From the platform it reads only the kit's LEF and cell libraries and the
SRAM's Liberty and LEF. OpenROAD's timer links a design only on a
technology and knows the four partition copies as blocks only by their
LEF, which the SDC's port budgets need, since they count from the mean
clock arrival of the spine's own registers. The tools' timer gave the
same func slacks at SS without the LEF files (a probe on run 1's layout).
The kit's SEQ libraries are read from the same mended copies as flat
timing. The slacks are compared with sign-off's figures within the record
tolerance of the sign-off command, 2% of the 851 ps period (17.02 ps).

Run 1 timed the hand-off folder that the earlier hand-off rule had
written from top routing run 13 and partition routing run 14, which is
the layout of the top's whole sign-off run 6. Its single SPEF of each
level was linked under the three corner names for this run, and its flow
SDC files were left out. Run 2 timed the folder that the new rule wrote
(``make handoff``, 4 threads) from partition routing run 15 and top
routing run 14, built at commit 05e2c2a with the SR-3 change, whose top
reached GDS at 07:02 on 2026-12-23. The layout stages were copied from
that build and only the hand-off steps ran. The flow redid both GDS
merges, whose output equals the copied GDS files record for record apart
from the dates. No sign-off run of top routing run 14 existed, so both
runs were compared with the figures of top run 6, read from that run's
report.json before the build was rebuilt.

2. Results
==========

The table below gives the slacks in ps. The items are those of sign-off,
setup at SS and hold at FF in each mode.

.. list-table::
   :header-rows: 1

   * - Item
     - Top run 6
     - Run 1
     - Difference
     - Run 2
     - Difference
   * - Setup, func, SS
     - 25.19
     - 21.05
     - -4.14
     - 27.11
     - +1.92
   * - Hold, func, FF
     - 11.47
     - 11.88
     - +0.41
     - 11.36
     - -0.11
   * - Setup, shift, SS
     - 711.88
     - 706.39
     - -5.50
     - 780.06
     - +68.17
   * - Hold, shift, FF
     - 11.47
     - 11.88
     - +0.41
     - 11.36
     - -0.11
   * - Setup, bist, SS
     - 25.19
     - 21.05
     - -4.14
     - 27.11
     - +1.92
   * - Hold, bist, FF
     - 11.47
     - 11.88
     - +0.41
     - 11.36
     - -0.11

On its own layout, run 1 passes all eight items (the six above and the
two worst slacks) within 5.50 ps. Run 2 passes against runs/signoff.csv,
which is the check's default reference and holds only the worst slacks
(setup +1.92 ps, hold -0.11 ps). Against the figures of each mode of run
6 it fails in shift setup at SS by 68.17 ps. That item is the recovery
check of ``rst_n`` into ``u_reset_tree.u_core_sync``, which top routing
run 14 drives through two buffers (arrival 89.67 ps) where top routing
run 13 had four (164.61 ps). The difference is one of layout, and the
other differences of run 2 are also taken against an older layout. Run 2
is to be compared again with the report.json of a top sign-off run on
the same layout (``HANDOFF_REFERENCE=build/signoff/alcyone_top/report.json``).

Each session took 4 to 28 s, as the machine was loaded, and about 0.5 GB.

Run 3
-----

``make check-handoff-timing
HANDOFF_REFERENCE=build/signoff/alcyone_top/report.json`` on the folder
that ``make handoff`` (4 threads) wrote at commit 1c8be34 from partition
routing run 16 and top routing run 15, on 2026-12-23 at 18:26 UTC,
against the report.json of the top's whole run 7 on the same layout
(runs/signoff_top_7.rst). All eight items pass, in 30 s::

   item               hand-off ps sign-off ps difference  verdict
   setup/func/SS            34.32       46.32     -12.00  pass
   hold/func/FF              8.70        8.39      +0.31  pass
   setup/shift/SS          738.91      741.10      -2.19  pass
   hold/shift/FF             8.70        8.39      +0.31  pass
   setup/bist/SS            34.32       46.32     -12.00  pass
   hold/bist/FF              8.70        8.39      +0.31  pass
   setup/worst/SS           34.32       46.32     -12.00  pass
   hold/worst/FF             8.70        8.39      +0.31  pass

The hand-off files give 12.00 ps less setup slack in func and bist at SS
than sign-off, within the 17.02 ps tolerance; the cause of that
difference was not traced in this run.

3. Sources of the difference
============================

On the layout of run 1, the func sessions were repeated with sign-off's
own SPEF of run 6 in place of the hand-off SPEF, and in OpenROAD's timer
in place of the tools' timer. These repeats were probes and are not part
of the check. The table gives the slacks in ps.

.. list-table::
   :header-rows: 1

   * - Timer
     - SPEF
     - Setup, func, SS
     - Hold, func, FF
   * - Tools' timer
     - Hand-off
     - 21.05
     - 11.88
   * - Tools' timer
     - Sign-off
     - 22.24
     - 11.47
   * - OpenROAD
     - Hand-off
     - 20.88
     - not run
   * - OpenROAD
     - Sign-off
     - 25.19
     - not run

With sign-off's SPEF and OpenROAD the session gives run 6's setup slack
exactly, and with the tools' timer its hold slack. The hand-off SPEF is
written by the router's extractor, and sign-off extracts again with its
own. On this layout that costs 4.3 ps of setup and gives 0.41 ps of hold.

The tools' timer also sets the required time of an output port apart
from OpenROAD. Its worst path with sign-off's SPEF ends at
``scan_out[32]`` with 22.24 ps, where OpenROAD reads 75.77 ps. The port's
budget counts from a reference pin, the register nearest the mean clock
arrival. OpenROAD takes that pin's late arrival (632.45 ps) and gives no
reconvergence credit, while the tools' timer takes its early arrival
(556.92 ps) with 22.03 ps of credit, which is 53.5 ps tighter. On this
layout sign-off's worst setup path is elsewhere, so the worst slacks
still agree within 4.14 ps. On another layout an output port could set
the worst setup of this check and not that of sign-off.

Run 4: the output paths from a partition's scan outputs
------------------------------------------------------

In release run 5 the check failed: its worst setup, +35.78 ps, was the
output path from ``u_part3/scan_out[10]`` to the port ``scan_out[52]``,
while the top's sign-off run reported its output paths apart (+67.56 ps)
from its register paths (+55.52 ps), and the check compared with the
latter. To find where the two readings part, the build of partition
routing run 18 and top routing run 21 (commit 1d511a9) was timed on
2026-12-25 both ways: ``make handoff FLOW_CORES=4`` and ``make
check-handoff-timing`` (against runs/signoff.csv, which is of an older
layout), and ``make flat-inputs FLAT_STAGE=final`` with ``make
check-flat`` on the routed DEFs. A copy of the flat timing script with one
more ``report_checks -to`` timed the same port in a flat session (func,
SS); the copy was not kept.

The hand-off sessions' worst setup at SS in func is again an output path,
``u_part2/scan_out[10]`` to ``scan_out[40]``, at +31.83 ps. The flat
session reads +90.99 ps on the same port:

.. list-table::
   :header-rows: 1

   * - Figure, func at SS
     - Hand-off files
     - Flat
   * - Arrival at ``scan_out[40]``
     - 986.97 ps
     - 984.60 ps
   * - Reference pin of the output delay
     - ``u_merge.receive_count[1][1]``
     - ``u_merge.receive_entry[2][3][234]``
   * - Clock latency at the reference pin
     - 551.85 ps
     - 629.58 ps
   * - Required time (after 380 ps of output delay)
     - 1,018.81 ps
     - 1,075.58 ps
   * - Slack
     - +31.83 ps
     - +90.99 ps

The data arrive within 2.4 ps of each other; the partition's timing view
reproduces its clock-to-output arc. The difference lies in the port
budgets. The top's SDC counts them from the register nearest the mean
clock arrival of the registers that the timer sees (``at_mean_arrival``,
from the sign-off command's SDC helper). Read flat, those include the
partitions' own registers, whose clock arrives about 630 ps after the
edge; with the partitions as timing views only the spine's registers
count, and the mean lies 78 ps earlier. Every output budget of the top
therefore reads about 78 ps tighter from the hand-off files than in
sign-off, and every input budget looser. The check compares the worst
path of any kind with sign-off's register-path figure, so it passes when
a register path is the worst of the hand-off sessions (release run 4)
and fails when an output path is (release run 5). The hand-off files do
not carry the reference pin that sign-off's flat reading chooses; an
integrator timing the top from them meets the same tighter output
budgets. This stays open (the project's open items).

4. Checks seen to fail
======================

The manifest generator and the comparison were each run once on a bad
input. The runs below failed as expected.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The hand-off folder of run 1, as the earlier rule wrote it
     - The manifest generator fails with 10 faults. Each level lacks its
       SS, TT and FF SPEF and holds a single SPEF and the flow SDC, which
       are no hand-off files.
   * - Run 2's folder with the top's slow view standing as its fast view
     - The manifest generator fails, since the mean clock-to-output of the
       fast view (819.4 ps) is not below that of the typical one (599.1
       ps).
   * - A copy of runs/signoff.csv with the top's setup slack raised by
       30 ps
     - The worst setup item fails at -34.14 ps.
   * - Run 1's folder without the top's FF SPEF
     - Every session fails for the missing input, and both items fail
       with no session figure.
   * - The partition's report.json as the reference
     - The comparison fails, since the report is not the top's.

5. Not done
===========

Run 2 has not been compared with a sign-off run of the same layout. The
TT corner is not timed, and setup at FF and hold at SS are printed in
each session but not compared. The partition's own hand-off netlist and
SPEF are not timed by this check, since the top times the partition by
its Liberty. The hand-off LEF and Liberty were not checked against their
layouts here.
