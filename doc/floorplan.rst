=====================================
Alcyone-QRD floorplan and placement
=====================================

Both levels are laid out from their synthesized netlists by the scripts in
``flow/``. Two Python generators turn the measured cell area into the
outlines and write the macro, partition and pin placement as Tcl that
finds its objects by query (``get_cells -filter "ref_name == ..."``,
``get_ports``). The power grids, the well taps and the scan swap and
stitch are fixed Tcl scripts of OpenROAD commands, run as hooks of the
layout flow. ``make part-place`` and ``make top-place`` take a level to a
placed database and a DEF, and ``scripts/check_targets.py`` holds that DEF
to the targets of section 9.

1. Partition outline
====================

The partition generator (``flow/floorplan_part.py``) sums the areas of the
cells in the netlist from their LEF sizes, adds the area that the scan
swap of section 7 will add, and adds the six macros. The core is sized so
that this total fills 63% of it at a height of 1.5 times the width. The
height is then moved by at most half of 8.64 um so that the north copy of
a pair sits a whole number of 8.64 um periods above the south copy with a
channel near 6 um, and the width is recomputed from the height to keep the
utilization. Core and die coincide, so the macros and pins lie on the die
edge.

The figures of the partition netlist of placement run 6
(``runs/part_place_6.rst``, LANES = 6) are listed below. The generator
recomputes them from each new netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the netlist
     - 223,756
   * - Cell area
     - 33,369.0 um^2
   * - Area added by the scan swap (47,962 flops)
     - 3,496.4 um^2
   * - Six macros
     - 8,426.9 um^2
   * - Core at 63%
     - 71,893 um^2
   * - Pair offset (39 periods of 8.64 um)
     - 336.96 um
   * - Height (1,224 rows)
     - 330.48 um
   * - Width (a multiple of 8 sites)
     - 217.728 um
   * - Channel between the partitions of a pair
     - 6.48 um
   * - Utilization, aspect ratio
     - 63.0%, 1.518

This netlist is 3.2 times the 70,000 cells of the plan, and the outline
grows with it. The plan's figures of 145 x 216 um hold only for a netlist
of the planned size. The netlist of placement run 7 (184,113 cells,
``runs/part_place_7.rst``) gave the same generator an outline of
204.768 x 304.560 um at 62.9%, and the top of run 5 a die of
443.988 x 619.920 um (``runs/top_place_5.rst``).

2. Macro arrangement
====================

The six ``fakeram_256x128`` macros (16.72 x 84 um, pins on the west edge in
M4) stand in three columns along the east edge of the native partition,
with 8 um channels between the columns for the collars, capture registers
and hold buffers. Bank 0 forms the south row and bank 1 the north row, and
slice ``s`` sits in column ``s`` counted from the west. The south row is
placed FS (MX in the database), so the read pins of both rows, which lie
at the south end of a native macro, face the middle of the partition.

The two rows stand 48 um apart about mid-height, the gap that a partition
of the planned 216 um height leaves between rows flush with its south and
north edges. In a taller partition the read pins of both rows then still
lie within 24 um of the middle, where the lanes take the read data, and the
collars and capture registers stay in the column channels beside their
macros. A partition shorter than 216 um keeps its rows flush with the
edges. Placement run 2 (``runs/part_place_2.rst``) measured the effect.

The macro sites of the partition above are listed below. The table gives
the lower-left corner after orientation.

.. list-table::
   :header-rows: 1

   * - Macro
     - x (um)
     - y (um)
     - Orientation
   * - ``u_store.g_bank[0].g_slice[0]``
     - 151.568
     - 57.240
     - FS
   * - ``u_store.g_bank[0].g_slice[1]``
     - 176.288
     - 57.240
     - FS
   * - ``u_store.g_bank[0].g_slice[2]``
     - 201.008
     - 57.240
     - FS
   * - ``u_store.g_bank[1].g_slice[0]``
     - 151.568
     - 189.264
     - N
   * - ``u_store.g_bank[1].g_slice[1]``
     - 176.288
     - 189.264
     - N
   * - ``u_store.g_bank[1].g_slice[2]``
     - 201.008
     - 189.264
     - N

The east column is flush with the east edge, because a row shorter than
about 14 um between a macro and the core edge gets no well tap. The south
row's corner lies 0.024 um off the M4 grid and the north row's on it, so
that the macro pins of both orientations lie on M4 tracks. A keep-out of
1 um is cut from the rows around every macro. The tap script places a tap
in any row that the tap command leaves without one.

3. Pin plan
===========

Every partition pin lies on an M4 track on the west edge of the native
copy, in the groups below. Bits of a bus follow in index order from south
to north, spread evenly over the span of their group. The west copies are
the same cell mirrored about the vertical axis (FN), which leaves every
pin at its height and turns it toward the spine.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Span (share of the height)
   * - Input
     - ``in_valid``, ``in_kind``, ``in_half``, ``in_tone``, ``in_data``
     - 0.5% to 30%
   * - Control
     - ``rst``, ``bist_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 33% to 49%
   * - Clock
     - ``clk``
     - 50%
   * - Ring
     - ``ring_clk``, ``ring_rst``, ``ring_id``, ``ring_in``, ``ring_out``
     - 52% to 66%
   * - Output
     - ``out_ready``, ``out_valid``, ``out_kind``, ``out_tone``, ``out_order``, ``out_data``
     - 70% to 99.5%

At the top, the scan, input, clock and reset and ring pins lie on the
south edge, in that order from west to east, and the output pins on the
north edge, all within the spine. The scan ports of the north pair (bits 30
to 53 of ``scan_in`` and ``scan_out``) lie on the north edge beside the
output bus, because from the south edge their paths crossed the whole spine
and missed the functional port budget (runs/top_route_8.rst). Consecutive
pins alternate between M5 and M7, each layer at its own pitch (0.144 um on
M5, 0.128 um on M7), so that a pair of pins takes 0.144 um of edge.

4. Top outline
==============

The partitions stand 2.16 um from the die edge, the native copies east of
the spine and the mirrored copies west of it. Partition 0 is south-west, 1
south-east, 2 north-west and 3 north-east. The spine takes the largest of
30 um, the spine's cells at 55% utilization, the pin field of the wider
edge, and the width that the nets along it need, and is then widened to put
the east column on the site grid. The nets along one half of the spine are
the ports of a partition pair and the port bus at that end. They run on M3,
M5 and M7, which give 48.2 tracks a micron at the global router's 0.25
adjustment, of which 60% may be taken. At 30 um the north half overflowed
on these layers (runs/top_route_6.rst). Every partition corner lies on the
2.16 um grid of rows and M4 tracks, and the two rows of a column are one
pair offset apart. The top generator (``flow/floorplan_top.py``) reads the
partition's outline from the partition generator's results.

The outline of the first full pass (top routing run 10) is listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - um
   * - Width
     - 2.16 + 205.2 + 53.946 (spine) + 205.2 + 2.16
     - 468.666
   * - Height
     - 2.16 + 311.04 (pair offset) + 304.56 + 2.16
     - 619.92
   * - Partition corners (x)
     - west column, east column
     - 2.16, 261.306
   * - Partition corners (y)
     - south row, north row
     - 2.16, 313.2

The nets along the spine set its width.

5. Power grid
=============

5.1 Partition
-------------

The partition grid is listed below. Offsets are strap centres from the
partition's lower-left corner, and every strap pair holds VDD at the
offset and VSS half a pitch further.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VDD offset (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails
     - cell rails
   * - M5
     - vertical
     - 0.216
     - 1.728
     - 1.08
     - straps, over the macros too
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - 1.08
     - straps and supply pins

The rails join M5 by stacked vias, and M5 joins M6. The drop is estimated
at placement at the typical corner with the timer's default activity, fed
every 4.32 um along every M6 VDD strap, against the partition's limit of
1%. Its worst points lie in dense clusters of cells, where the current of
a rail leaves through the nearest via stacks. Under a 0.120 um strap each
level of a stack holds two or three cuts, so the stacks, not the rails or
the straps, set the drop, and wider M6 straps barely change it. M5 straps
of 0.216 um give wider stacks, and closer straps more of them, but the
stacks also block M3 tracks. The placements of partition run 6
(``runs/part_place_6.rst``) gave the figures below.

.. list-table::
   :header-rows: 1

   * - M5 straps
     - Worst drop
     - Edges over capacity
     - Die above 100%
   * - 0.120 um every 2.16 um
     - 2.77%
     - 333
     - 0.3%
   * - 0.216 um every 1.44 um
     - 1.06%
     - 2,488
     - 1.7%
   * - 0.216 um every 1.728 um
     - 1.26%
     - 922
     - 0.1%

The last is kept. Its drop still exceeds 1% at the default activity, so
the sign-off drop check with the bench's activity decides whether the
straps must close further. The macros' rails are
horizontal M4 stripes under the M5 straps, joined to them by a macro grid
with a 1 um halo. Only the M6 shapes remain supply pins, because the
partition is fed over its M6 straps.

5.2 Top
-------

The top grid is listed below. M8 offsets count from the die's lower edge,
M9 offsets from its west edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - VDD offset (um)
     - Where
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails
     - spine and channels
   * - M5
     - vertical
     - 0.120
     - 4.32
     - 1.08
     - spine and channels
   * - M7
     - vertical
     - 0.544
     - 5.40
     - 2.70
     - over each partition
   * - M8
     - horizontal
     - 1.120
     - 4.32
     - 3.24
     - whole die
   * - M9
     - vertical
     - 1.600
     - 5.40
     - 2.70
     - whole die, supply pins

An M8 strap lies over every M6 strap of each partition, because the
partition's lower edge is 2.16 um up, its VDD strap 1.08 um above that,
and the pair offset is a whole number of M8 pitches. The M7 straps over a
partition cross both, so each crossing is a via stack from M6 to M8. In
the spine the M5 straps join M8 by via stacks. The cuts between M6 and M7
and between M5 and M8 are spaced at 0.34 by 0.08 um, and those between M8
and M9 at 0.114 um, because the default via arrays break the V6 spacing
rule and the spacing of the M8 and M9 cuts. Shapes of 1 um width or more
on M8 and M9 need 1 um of space over a run of 1.8 um, which sets the M8
width of 1.12 um between straps 2.16 um apart. Only the M9 shapes remain
supply pins.

5.3 Bumps and mesh sizing
-------------------------

The top is fed at one bump a rail every 50 um in both directions, VSS half
a pitch off VDD. Each bump is modelled as three feed points along each M9
strap of its net under its 16 um pad. The top generator writes these
points as ``bumps.toml`` (the ``[power.sources]`` table of the sign-off
configuration), 936 on VDD and 975 on VSS for the outline of section 4.

The placement-stage estimate at the typical corner, with the timer's
default activity, is 0.99 W for each partition and 65 mW for the spine,
4.04 W in all, or 12.5 W/mm^2 and about 45 mA for each bump of a rail. The
M8 and M9 straps are therefore as dense as the spacing rule and the
partition straps allow. The drop itself is judged at sign-off from the
routed layout. The estimates are recorded in ``runs/top_place_1.rst`` and
``runs/top_place_3.rst``.

6. Clock
========

The clock enters at the south edge of the spine. The four root clock gates
are placed at the spine centre before global placement and held there,
those of the west partitions west of the centre line and those of the south
partitions below the middle row. Each partition's clock pin sits at
mid-height on its spine-side edge, so each gated clock runs the same
distance, about 155 um, up or down the spine to its partition. The
partition's view carries its own insertion delay (``max_clock_tree_path``,
about 350 ps at SS), which the top's tree builder allows for.

The trees are built from LVT BUFx4 to BUFx12 with a skew bound of 25 ps and
a slew aim of 45 ps, with clock wires estimated on M5
(``flow/cts_pre.tcl``). The SRAMs leave the clock net before the tree is
built and each joins the leaf of the register tree whose driver lies
nearest to its clock pin (``flow/cts_post.tcl``), since the tree builder
would otherwise clock them on a macro tree of their own, well ahead of the
registers. ``ring_clk`` gets its own small tree. After the tree the SDC is
read again, so that the port budgets count from the mean clock arrival,
and timing is repaired with a hold margin of 10 ps. After detailed routing
a timing ECO repairs hold to 10 ps (5 ps at the top) on extracted wires
(``flow/eco_route.tcl``). In partition routing run 12 the tree of clk
reached its registers between 395.8 and 404.1 ps (8.2 ps of skew).

7. Scan
=======

After the floorplan every ``DFFHQNxN`` is replaced by ``SDFHxN`` of the same
threshold flavour, under the same name, with D, CLK and QN kept and SE on
``scan_en``. Flops of other kinds stay out of the chains: the reset
synchronizers' asynchronous flops at the top (``u_core_sync``,
``u_ring_sync``), and the clock gates, which take ``test_mode`` on their
test enable in the RTL.

After global placement the scan flops are ordered along bands 10 um high,
read west to east and back, and the order is cut into chains of equal
length. In the partition each chain then runs east along the south half of
its strip and back along the north half, so that both of its ends lie at
the pin edge (``SCAN_PIN_EDGE``). The ring-domain flops (found by tracing each clock pin back to its
port through buffers and clock gates) form the tail of the last chain,
behind a lockup latch (``DLLx1``) clocked by the core clock and transparent
while it is low. No chain ends on a synchronizer's first stage
(``stage_first``). The chain map is written to the flow's reports as
``scan_chains.txt``. The placement repair builds the buffer tree of
``scan_en``.

The chains of the same netlists are listed below. A chain's
cells include its lockup latch.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Cells a chain
     - Ports
   * - Partition
     - 12
     - 4,155 to 4,157
     - ``scan_in[11:0]``, ``scan_out[11:0]``
   * - Spine
     - 6
     - 1,698 to 1,700
     - top ``scan_in[5:0]``, ``scan_out[5:0]``
   * - Partition ``p`` at the top
     - 12
     - as the partition
     - top ``scan_in[6+12p +: 12]`` to the partition's ports

8. Placement
============

Each level is placed by the layout flow with the slow and fast corners
loaded, the partition from its netlist and the top with the placed
partition as a hardened block. The top reads the partition's abstract and
one timing view per corner, each written in a session of its own from the
flow SDC without driving cells (``make part-views``). A DEF of each placed
level is written for the open tools and the sign-off command's early
check. The settings of each level are in ``flow/<level>/config.mk``, and
the stamps in ``flow/flow.mk`` restart the flow at the first stage whose
inputs changed.

Setup timing is repaired in the placement stage, after global placement
and design repair and before legalization, by ``flow/repair_timing.tcl``.
It times the functional view of the path report below and runs two passes.
The first may size, buffer and rebuild logic with RVT and LVT cells. The
second also takes SLVT, but it sizes every cell of the level together and
turns far more cells to SLVT than the failing paths need (30% of the
partition's cells), so every SLVT cell whose paths keep more than 150 ps
in hand is then put back to LVT, in two rounds (above 200 ps, then above
150 ps). The flop without a scan twin (``DFFHQx4``) stays barred
throughout. The layout platform overwrites the design's list of barred
cells, so ``flow/flow.mk`` gives that list on the command line. The
repair hook has its own stamp, and a change to it restarts the flow at
design repair with the global placement kept.

Three scripts read a placed database: ``flow/report_paths.tcl`` (worst
paths at the slow corner with shift held off and the scan paths left out,
and the worst slack of each unit),
``flow/congestion.tcl`` (global routing on the level's layers) and
``flow/power.tcl`` (power at the typical corner). The placements of the
same netlists gave the figures below, and ``runs/`` keeps the
record of each run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Placed utilization
     - 65.4%
     - 34.6% of the spine
   * - SLVT share of the cells
     - 20.1%
     - 0
   * - Worst slack, functional view
     - +12.7 ps (boundary unit)
     - +84.7 ps (merge output register)
   * - Global routing usage
     - 41.5%
     - 14.8%

The partition keeps its worst slack only through SLVT, on its carry
chains and on the factor store read path of lane 0 (+16.4 ps), where the
macro's clock-to-output of 240 ps leaves little for the partial products.
Placement of the partition from its floorplan takes about 4 minutes on 6
threads, and the partition's views and the top about 3 minutes on 4.

9. Targets checked
==================

``scripts/check_targets.py`` reads a placed DEF, the generator's results
and the flow settings, and fails on any item below, or on an input that it
cannot read.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Limit
   * - Sizing utilization
     - partition
     - 63% +- 1.5%
   * - Placed utilization (cells, taps and macros)
     - partition
     - at most 72%
   * - Aspect ratio
     - partition
     - 1.5 +- 0.05
   * - Macro orientation
     - partition
     - south row FS, north row N
   * - Macro columns flush with the east edge, fixed, not overlapping
     - partition
     - within 0.1 um
   * - Macro rows about the middle
     - partition
     - gap at most 48 um centred within 0.5 um, or rows flush with the edges
   * - Column channels
     - partition
     - 8 +- 0.1 um
   * - Macro keep-out
     - partition
     - no cell within the row halo
   * - Pin side and groups
     - partition
     - west edge, each group in its span
   * - Partition orientation and quadrants
     - top
     - 0 and 2 FN, 1 and 3 N
   * - North-south channels
     - top
     - at most 10 um
   * - Pair offset
     - top
     - a multiple of 8.64 um
   * - Spine width
     - top
     - 30 +- 5 um
   * - Spine utilization
     - top
     - at most 70%
   * - Pin sides
     - top
     - ``out_*`` north, all others south, within the spine
   * - Scan chains traced, all scan flops on them
     - both
     - 12 (partition), 6 (spine), 48 joined to the partitions
   * - Scan chain balance
     - both
     - longest at most 10% over the shortest
   * - Scan chain ends
     - both
     - no chain ends on a synchronizer's first stage
   * - Scan enable tree
     - both
     - every scan flop reached from ``scan_en`` through buffers and
       inverters, no net of the tree over 128 loads
   * - Routing layers
     - both
     - no signal wire or pin above M6 (partition) or M7 (top)
   * - Supply pin layer
     - both
     - M6 (partition), M9 (top)
   * - SLVT share of the cells other than taps and macros
     - both
     - at most 28%
   * - Flops without a scan twin (``DFFHQx4``)
     - both
     - none
