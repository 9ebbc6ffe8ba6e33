==========================================
Channel pass behind a paused pass: probe
==========================================

1. What was run
===============

``scripts/pause_sweep.sh`` on 2026-12-24, four-state simulator, top RTL:

- ``JOBS=2 scripts/pause_sweep.sh build/pause_sweep`` on the RTL of
  commit 3d11de2 (the input port with the copy of the partitions' grids);
- ``RTL_COMMIT=2094d03 JOBS=2 scripts/pause_sweep.sh build/pause_sweep_old``
  on the RTL before that change.

Each case runs the bench's ``pass_after_pass`` with the pass limit lifted,
so that every pass prints its cycles. The pause of both paused passes is
set to ``g`` cycles; the rotation cases keep the committed pauses (1 and 3
cycles) and force the first partition of every pass to each of the three
rotations past the input port's choice. The grid copy check
(tb/grid_copy_check.sv) is bound in the runs on commit 3d11de2, and
reported no mismatch. The first attempt on commit 2094d03 had the check
bound and failed to compile in all seven cases (that RTL has no copy);
the script now leaves it out there.

2. Results
==========

Cycles from the first offer to the last ``R`` of the full-rate pass behind
the paused pass (limit 4,230).

.. list-table::
   :header-rows: 1

   * - Case
     - Behind a pause of g before a half 0
     - Behind a discarded beat
     - Behind a pause of g before a half 1
   * - g = 1, 2094d03 / 3d11de2
     - 4,236 / 4,234
     - 4,236 / 4,234
     - 4,235 / 4,233
   * - g = 2
     - 4,235 / 4,233
     - 4,236 / 4,234
     - 4,234 / 4,232
   * - g = 3
     - 4,234 / 4,232
     - 4,236 / 4,234
     - 4,233 / 4,231
   * - g = 4
     - 4,233 / 4,231
     - 4,236 / 4,234
     - 4,232 / 4,230
   * - g = 5
     - 4,232 / 4,230
     - 4,236 / 4,234
     - 4,231 / 4,229
   * - g = 6
     - 4,231 / 4,229
     - 4,236 / 4,234
     - 4,230 / 4,230
   * - g = 7
     - 4,230 / 4,230
     - 4,236 / 4,234
     - 4,229 / 4,229
   * - 3d11de2, rotation forced one past the choice
     - 4,236
     - 4,236
     - 4,233
   * - 3d11de2, two past
     - 4,238
     - 4,238
     - 4,235
   * - 3d11de2, three past
     - 4,240
     - 4,240
     - 4,239

The discarded beat column does not depend on ``g``.

3. Reading
==========

Every matrix of the paused pass from the pause on reaches its partition
``g`` cycles after that partition's grid slot and waits ``8 - g`` cycles
for the next one. Each partition keeps its grid while its lanes are busy,
so the partitions' next free slots after the paused pass lie ``8 - g``
cycles later, against the input, than after a full-rate pass. The pass
behind must go round the partitions every 2 cycles, and no partition can
take its matrix while the matrix before still waits there. On commit
3d11de2 the input port takes the rotation that starts on the earliest of
those slots; the three other rotations are 2 to 6 cycles slower in every
column. With a 1-cycle pause or a discarded beat the earliest start leaves
the pass at 4,234 cycles, and no choice of the input port reaches 4,230
there. A pass behind a pause of 5 or more cycles before a half 0, or 4 or
more before a half 1, meets the target.

4. Run on commit 8febd4d
========================

``JOBS=6 scripts/pause_sweep.sh /var/cache/sweep1`` on 2026-12-25 on the
RTL of commit 8febd4d, whose partitions start a matrix in the first cycle
that the matrices in flight leave free (datapath, section 7.4). The grid
copy check is a root of the simulation there and reported no mismatch in
any case. Cycles of the pass behind, as in section 2:

.. list-table::
   :header-rows: 1

   * - Case
     - Behind a pause of g before a half 0
     - Behind a discarded beat
     - Behind a pause of g before a half 1
   * - g = 1
     - 4,229
     - 4,229
     - 4,230
   * - g = 2
     - 4,230
     - 4,229
     - 4,229
   * - g = 3
     - 4,229
     - 4,229
     - 4,230
   * - g = 4
     - 4,230
     - 4,229
     - 4,229
   * - g = 5
     - 4,229
     - 4,229
     - 4,229
   * - g = 6
     - 4,229
     - 4,229
     - 4,230
   * - g = 7
     - 4,230
     - 4,229
     - 4,229
   * - Rotation forced one past the choice
     - 4,231
     - 4,231
     - 4,232
   * - Two past
     - 4,233
     - 4,233
     - 4,232
   * - Three past
     - 4,232
     - 4,232
     - 4,231

Every case meets 4,230 with the input port's choice, and each forced
rotation is slower. A late matrix now starts within 2 cycles of its
arrival and its partition keeps the new grid, so the partitions' free
cycles after the paused pass lie at most 2 cycles later than after a
full-rate pass, and the two cycles lost between the passes absorb them.
Each pass holds a single pause; passes with two pauses close together
were not run.

5. Runs on commit 2cf9435
=========================

The RTL of commit 2cf9435 serves a matrix in the row-scale unit and in
output-scaling units 0 and 1 within 7 cycles, so two matrices meet only
in a lane and a partition's starts lag its arrivals by 1 cycle at most
(datapath, section 7.4). Its ``pass_after_pass`` also holds passes behind
close pauses; the sweep changes only the two single pauses.

``JOBS=3 scripts/pause_sweep.sh build/pause_sweep27b`` on 2026-12-25,
grid copy check bound, no mismatch reported. Cycles of the pass behind,
as in section 2:

.. list-table::
   :header-rows: 1

   * - Case
     - Behind a pause of g before a half 0
     - Behind a discarded beat
     - Behind a pause of g before a half 1
   * - g = 1
     - 4,230
     - 4,230
     - 4,229
   * - g = 2
     - 4,229
     - 4,230
     - 4,229
   * - g = 3
     - 4,229
     - 4,230
     - 4,230
   * - g = 4
     - 4,230
     - 4,230
     - 4,229
   * - g = 5
     - 4,229
     - 4,230
     - 4,229
   * - g = 6
     - 4,229
     - 4,230
     - 4,230
   * - g = 7
     - 4,230
     - 4,230
     - 4,229
   * - Rotation forced one past the choice
     - 4,230
     - 4,230
     - 4,230
   * - Two past
     - 4,232
     - 4,232
     - 4,232
   * - Three past
     - 4,230
     - 4,230
     - 4,230

``scripts/pause_probe.sh`` then ran passes behind random close pauses:
each case holds seven trials, each a pass that pauses 2 to 12 times at
random beats of a window of 40, 200, 600 or 2,000 beats before its end,
for 1 to 8 cycles and now and then 9 to 40, with a full-rate pass behind
it.

- ``JOBS=4 scripts/pause_probe.sh build/pause_probe 12 1`` (12 cases,
  seed 1, grid copy check bound): all 84 passes behind took 4,229 or
  4,230 cycles; the probe passed.
- ``RTL_COMMIT=ae360c5 JOBS=4 scripts/pause_probe.sh
  build/pause_probe_old 4 1`` (the first 4 of those cases on the RTL
  before): passes of up to 4,232 cycles, three of the 28 over 4,230; the
  probe failed, as it should on that RTL.

In both runs ``in_ready`` was low for one cycle with the beat behind a
pause offered again, behind 3 pauses of the 12 cases on commit 2cf9435
and behind 1 of the 4 on ae360c5. Interface section 2.3 did not list
that case when these runs were made (section 6). Before the probe printed
those cycles, its first attempt failed two cases on the bench's exact
check of the pause at the port.

6. Cause of the one-cycle dips
==============================

No probe was run for this section. The cause was read from the input
port's RTL (``rtl/qrd_in_port.sv``, hold state and ``ready_q``) on
commit 2c2e8e6, and interface section 2.3 now lists both cases below.

Inside a channel pass, a half 0 whose half 1 is not taken in the next
cycle is parked in the hold. When the half 1 arrives, the half 0 is sent
from the hold and the half 1 stays at the head of the input slots for
one more cycle. The beat behind it is taken with ``ready_q`` high, so
both slots may be full after the following edge, and ``ready_q`` falls
for one cycle. The beat two behind the half 1 is therefore offered with
``in_ready`` low once. A pause before a half 0 leaves the hold empty and
gives no dip.

Inside a data symbol, a pause of an odd number of cycles puts the
vectors behind it off the 2-cycle vector grid of their partitions
(spine, section 8.2). A vector then waits one cycle for its grid in the
spine, which fills the input slots in the same way. This case was read
from the spine chapter, not traced in the RTL.

By reasoning, the dips the probe printed are pauses that ended in such a
cycle, because the bench only sees the dip of a beat that follows a
pause. No run checked that reading. The dip costs the paused pass a
cycle, and every pass of the runs on commit 2cf9435 stayed within the
4,230-cycle target.
