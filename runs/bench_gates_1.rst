=============================================
Bench and gate-level runs of the reset access
=============================================

1. What was run
===============

The bench of commit ef12442, with twelve runs, was run by the sign-off
command with ``--only`` on copies of the current build: the netlists of
both levels and the final DEF and GDS of both levels from the rebuild of
2026-12-23 on commit 05e2c2a, and the partition's views from the same
rebuild, whose synthesis inputs equal the RTL, constraints and synthesis
script of this branch. The SHA-256 of the copies begin as listed below.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/synth/alcyone_part.v``
     - ``98beeb5b13dc``
   * - ``build/synth/alcyone_top.v``
     - ``d9731501f96a``
   * - ``build/flowb/alcyone_part/alcyone_part.final.def``
     - ``494db16603a5``
   * - ``build/flowb/alcyone_top/alcyone_top.final.def``
     - ``60326b6954e3``

The commands below were run one at a time, each with ``-j 2``, the
gate-level runs on the bench of commit ef12442::

    signoff run signoff/alcyone_top.toml --only gatesim -j 2 --out build/so_top_gates
    signoff run signoff/alcyone_part.toml --only design,bench -j 2 --out build/so_part_bench
    signoff run signoff/alcyone_part.toml --only gatesim -j 2 --out build/so_part

A first run of the top with ``--only bench,gatesim`` passed its bench
check on the bench of commit 2e87485 and lost both gate-level builds to
the system's memory limit (``Verilator threw signal 9``), while other jobs
held most of the machine's memory. The bench check and the gate-level
check were then run apart.

Every run of the bench was also made in the four-state simulator on the
RTL, and on copies of three RTL files with one fault each, kept in the
build folder (section 3).

2. Cause and change
===================

Before the change the reset runs did not show that a port takes a
transfer in the first cycle after a release:

- ``in_ready`` had only to rise within 32 cycles of the release of
  ``rst_n``;
- the only reset of ``reset_data``, and the second of ``reset_channel``,
  were followed by beats that are discarded anyway, and the outputs of a
  phase that a reset cuts were skipped, so a beat refused after a release
  changed nothing that the bench compared;
- the ring probe of ``ring_reset`` sent its commands at even ring cycles
  after the release and accepted the first served one up to four cycles
  late, so the first cycle (three after the release) was never tried.

The bench now holds every release of ``rst_n`` to exactly 13 cycles, fails
a core reset before which a result older than 256 cycles is missing, ends
both core reset runs with a reset whose first beat opens a pass, and
probes the ring at odd cycles, where the command three cycles after the
release must be served at node 0 and at ``u_part0`` (node 1) and the one
a cycle after the release must be lost.

3. Faults that refuse the first access
======================================

Each copy below was run in place of its RTL file with the old bench (that
of commit 05e2c2a) and the new one. The runs of the old bench read all
three faults together.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Fault
     - Old bench
     - New bench
   * - Input port takes no beat in the first cycle of ``in_ready`` after
       a core reset (``qrd_in_port.sv``)
     - reset_channel, reset_data pass
     - reset_channel fails (``output 320 of input beat 641, accepted 398
       cycles before the core reset, is missing``), reset_data fails
       (``output stalled at expected beat 4524 of 4588``)
   * - Release count one cycle longer (``qrd_reset_tree.sv``)
     - reset_channel, reset_data pass, ``reset_release_cycles 14``
     - reset_channel fails at the power-up release, which every run
       passes through (``in_ready rose 14 cycles after the core reset
       ended, want 13``)
   * - One more register ahead of the partitions' ring reset
       (``qrd_reset_tree.sv``)
     - ring_reset passes, ``ring_release_cycles 4``
     - ring_reset fails (``first ring command served 5 cycles after the
       ring reset, want 3``)

4. Results
==========

The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 44

   * - Level
     - Check
     - Verdict
     - Items
   * - ``alcyone_top``
     - bench (2e87485)
     - pass, 530 s
     - 16 of 16: the 12 runs, the instance, both clocks and the reset
   * - ``alcyone_top``
     - gatesim
     - pass, 995 s
     - 24 of 24: each of the 12 runs on the synthesized and on the final
       netlist, from seeds 1 to 3 and from all ones
   * - ``alcyone_part``
     - design, bench
     - pass, 346 s
     - 14 of 14 and 16 of 16, the partition in all four copies
   * - ``alcyone_part``
     - gatesim
     - pass, 5,245 s
     - 24 of 24, with the partition's netlist in all four copies

At both levels every gate-level run printed ``reset_release_cycles 13``
at each release (32 lines in the eight runs of ``reset_channel``, 24 in
those of ``reset_data``) and ``ring_release_cycles 3`` in each of the
eight runs of ``ring_reset``, and ``overlaps`` read the same self-test
counts as on the RTL (5,273 and 5,687) from every start state. The
partition's 96 gate-level runs took 6,487 s of simulation in all, against
the top's 497 s.

The two gate-level builds of the partition ran side by side and held 12.1
GB together for about 15 minutes, each converting for 15 to 17 minutes
(5.9 GB and 6.5 GB by the converter's own count).

The partition's bench check ran the 12 runs in 32 s together. Its figures
equal those of the RTL runs in the Alcyone-QRD verification plan (section
8), with ``ring_release_cycles`` at 3 where the sign-off runs of record
read 4, and the new figure ``overlap_bist_cycles``.

5. Not checked
==============

The first cycle after a release is checked at ``in_`` and at
``ring_in``. A partition's own ports are reached only through the spine,
which sends its first word ten edges after the partition's ``rst`` falls,
so a word in the partition's first cycle was not sent. The gate-level runs
use the netlists of the rebuild named in section 1, not those of the
sign-off runs of record, and the three faults of section 3 were run on
the RTL only.

6. Later change
===============

The testbench later held thirteen runs, once ``value_ranges`` was added
beside ``overlaps``, and ``value_ranges`` was then folded into
``extremes`` to keep to the command's limit of twelve runs. The runs
named in this record are unchanged by the fold, and the gate-level check
has not been run on the folded testbench.
