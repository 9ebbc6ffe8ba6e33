==================================
Alcyone-QRD tone arithmetic
==================================

Each tone's 4x4 channel matrix is triangularized by square-root-free
Givens rotations with row weights, least-energy column first, and the
stored rotations are replayed on every receive vector of the tone. All
arithmetic is integer. The model in ``model/qrd_arith.py`` defines every
result bit for bit, and the RTL units reproduce it. Shifts written ``>>``
are floor shifts. "Round" means round half up, done by adding half an LSB
before a floor shift. "Saturate" clamps to the two's-complement range of
the stated width.

1. Number formats
=================

The formats below are used between the units. A floating value is a pair
``(m, e)`` with value ``m * 2^e`` and ``m`` in [2^15, 2^16), or ``m = 0``
for zero. It is formed from a non-negative integer by keeping its top 16
bits (floor).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range or LSB
   * - Input sample part
     - int16
     - LSB 2^-15 of full scale
   * - Lane data part (``LANE_W``)
     - 22-bit signed
     - LSB 2^-15, range +-32
   * - Lane coefficient part (``COEF_W``, ``COEF_FRAC``)
     - 18-bit signed
     - LSB 2^-14, range +-8
   * - Row weight ``d``
     - 16-bit mantissa, 4-bit signed field ``f``
     - ``d = m * 2^(f - 15)``
   * - Weighted energy ``E``, ``S``
     - 16-bit mantissa, 8-bit signed exponent
     - ``m * 2^e`` in units of 2^-30
   * - Output value (``OUT_W``)
     - int16
     - LSB 2^-13 (scale 2^-2)

A weight changes by a factor within [1/2, 2] at each rotation and takes
part in at most three rotations as pivot and three as target, so it stays
within [1/8, 8]. The true rows are ``sqrt(d_i) u_i`` and never exceed the
column norm of ``H`` (at most sqrt(8) of full scale), so a working value
stays below 8 in magnitude and the lanes keep two spare integer bits.

2. Column norm and sort
=======================

The energy of column ``j`` is the exact sum of ``I^2 + Q^2`` over its four
rows (34 bits). Columns are sorted by ascending energy, with ties kept in
column order. The column order code is the one given in the interface
specification, section 3.2. The sorted matrix enters the lanes unchanged,
sign-extended to the lane width, and every weight starts at 1
(``m = 2^15``, ``f = 0``).

3. Boundary unit
================

3.1 Row terms
-------------

For column ``k``, each row ``i >= k`` with lane value ``u = u_i[k]`` is
normalized first. ``n`` is the number of redundant sign bits common to both
22-bit parts (21 for zero), and ``v = (u << n) >> 6`` has 16-bit parts, so
``u`` is close to ``v * 2^(6-n)``. Then:

- ``p = vr^2 + vi^2`` (exact, at most 2^31);
- ``|u|^2 = fnorm(p, 2(6-n))``, the energy ``E_i = fmul(d_i, |u|^2)``;
- the reciprocal ``r = recip16(fnorm(p).m)`` and
  ``1/|u|^2 = fnorm(r, -31 - fnorm(p).e - 2(6-n))``.

``fmul`` multiplies the mantissas (32 bits) and keeps the top 16 bits.

3.2 Prefix sums and exchanges
-----------------------------

``S^(q)`` is the sum of ``E_k`` to ``E_q``. The terms are aligned to the
largest exponent among them with two guard bits, ``(m << 2) >> (emax - e)``,
added and normalized. Aligning each prefix to its own largest term keeps
its relative precision, because the sum is never smaller than that term.

Rotation ``(k, q)`` exchanges its rows when ``E_q > S^(q-1)`` (zero is
smaller than any other value). The pivot row is then ``q`` and the target
the previous pivot. Exchange decisions depend on the energies alone.

3.3 Rotation factors
--------------------

With ``a`` the pivot and ``b`` the target value after a possible exchange,
``mu = b / a`` is formed as ``num = (vb * conj(va)) >> 15`` (18-bit parts)
times ``r_a``, the reciprocal of the pivot, with exponent
``-16 - e_a + n_a - n_b``. The three rotations of a column share one shift
``F``, the largest (at most 40) for which every part fits 14 signed bits.
The parts are rounded at ``F`` and saturated, and ``F - 9`` is recorded.
Model runs on 20,000 hard channels (near-dependent columns, rows and
columns spread over 80 dB) never gave ``F`` below 11.

The weight factor is ``kappa = fmul(fmul(d_t, |a|^2), 1/S^(q))``, where
``d_t`` is the target weight before the rotation. Its mantissa is rounded
to 9 bits, ``K = (m + 64) >> 7`` (512 becomes 256 with the exponent raised
by one), and ``kappa = K * 2^-(KE + 2)`` is recorded with ``KE`` in 5 bits.
``K = 0`` encodes zero.

3.4 Weights
-----------

The pivot weight after rotation ``q`` is ``fmul(S^(q), 1/|a|^2)``, and the
target weight is ``fmul(d_p, kappa)`` with ``d_p`` the pivot weight before
the rotation. Both use kappa before its rounding to 9 bits. A rotation
with ``S^(q) = 0`` (both values zero) is the identity: ``mu = 0``,
``K = 0`` and both weights unchanged. After the column, the unit gives the
final pivot value ``a_k`` (the raw lane value of the last pivot row) and
``S_k = S^(3)``. For column 3 the unit gives only ``E_3`` and ``u_3[3]``.

3.5 Schedule
------------

Cycles are counted from the job's input cycle. Row ``j`` is normalized in
cycle ``j`` (row 0 straight from the inputs), its power is formed in the
next two cycles and its energy product in the two after. Each square of the
power is split at bit 8 into two half squares and a cross product, which
needs about half the array of a general product. Prefix ``j`` is aligned,
summed and normalized in cycles 6 + ``j`` to 8 + ``j``, and the exchange of
row ``j`` is decided in cycle 8 + ``j``. Rotation ``t`` is issued in cycle
10 + ``t``. Column 3 has no rotation and a short pipeline of its own. Its
row is normalized in cycle 0 and the half squares are formed in cycle 1.
The power is one four-term sum in cycle 2, and the energy product is
formed as two half arrays in cycle 3. The two halves are added inside the
normalization of the energy in cycle 4, in which the outputs are written.

A job of column ``k`` has 4 - ``k`` rows and 3 - ``k`` rotations. Every
product unit serves a fixed list of steps, and all of a unit's steps fall
within 8 consecutive cycles, so the next job never meets them. The
reciprocal unit (four cycles) takes the rows two cycles after their power
(cycles 5 to 8 at most) and the prefix sums at the issue of their rotation
(cycles 10 to 12). The newest row's reciprocal is taken from the unit's
output at its first use, one cycle before the row store holds it. The
energy product has a multiplier of its own in every column.

The rotation steps are shared as in the table below, which gives the
stage after the issue cycle in which each step's operands are selected. A
two-product unit forms the sum of two 18 by 16 products, and a multiplier
one product of at most 19 by 17 bits. The mu product takes the 16-bit
reciprocal ``r`` as ``x r[14:0] + (-x)(-2^15 r[15])``, so it fits the
16-bit signed operand.

.. list-table::
   :header-rows: 1

   * - Column
     - Unit
     - Steps (stage)
   * - 0
     - Two-product unit, in-phase
     - Numerator (0), mu (3)
   * - 0
     - Two-product unit, quadrature
     - Numerator (0), mu (3)
   * - 0
     - Weight multiplier
     - Pivot weight (0), first kappa product (3)
   * - 0
     - Kappa multiplier
     - Second kappa product (6), target weight (8)
   * - 1
     - Two-product unit
     - Numerator parts (0 to 3), mu parts (4 to 7)
   * - 1
     - Weight multiplier
     - Pivot weight (0), first kappa product (3)
   * - 1
     - Kappa multiplier
     - Second kappa product (6), target weight (9)
   * - 2
     - Two-product unit
     - Numerator parts (0, 1), pivot weight (2), mu parts (3, 4)
   * - 2
     - Kappa multiplier
     - First kappa product (3), second (6), target weight (9)

The operands of the rotation units are loaded into registers ahead of the
units, with one exception. In column 0
the second kappa product takes its operands from the first product and
the prefix reciprocal through a multiplexer, because three rotations leave
no cycle for a register there. In column 1 the numerator parts come in the
order in-phase and quadrature of the first rotation, then of the second,
and each mu part uses its numerator one cycle after it is formed.

The column's mu shift is known after the fit of the last part, in cycle 17
for column 2, 18 for column 0 and 20 for column 1. The raw mu parts wait for
it in a delay line of three or four cycles, and each rotation is then
rounded in one cycle. Column 2 rounds the two parts of its one rotation on
one lane, a cycle apart. The record fields are written between cycles 16 and
23. At cycle 16 the pivot weight is written, and every other weight is
written from the input. The target weight of a rotation with
``S^(q) > 0`` replaces its row's value later.

4. Lane operation and coefficients
==================================

A lane computes, for complex ``x``, ``m`` and ``w``::

    out = sat22(x + ((m * w + 2^13) >> 14))

with the complex product summed before the rounding. A rotation exchanges
``y_p`` and ``y_q`` if its swap bit is set, then applies
``y_q' = lane(y_q, coef1, y_p)`` and ``y_p' = lane(y_p, coef2, y_q')``. In
the channel pass the same operations run on the columns ``j > k``.

The coefficients are formed from the record as follows, in both passes.

.. list-table::
   :header-rows: 1

   * - Coefficient
     - Value
     - Integer form
   * - ``coef1``
     - ``-mu``
     - ``sat18(round((-M << 5) >> F'))``, ``F' = F - 9``
   * - ``coef2``
     - ``kappa conj(mu)``
     - ``sat18(round((K * conj(M) << 3) >> (F' + KE)))``

5. Row scale and output
=======================

One inverse square root serves each row. Its operand is ``S_k``, or the
weight ``d_k`` when ``S_k = 0``. ``rsqrt16`` and ``recip16`` take a seed
from a table (192 entries of 12 bits and 128 of 10 bits, each the value at
the middle of its interval) and one Newton step, and are within 2^-14 of
the exact value. The diagonal is ``r_kk = sat16(round(sqrt(S_k) / 4))``
with ``sqrt(S_k) = fmul(S_k, rsqrt)``, and 0 for a zero pivot.

The row scale is ``g_k = fmul(d_k, rsqrt) * conj(v_a)`` with the exponent
of ``a_k``. For a zero pivot ``conj(v_a)`` is replaced by 2^14, so that
``g_k = sqrt(d_k)`` and the rest of the row is kept. The parts are rounded
to 11 signed bits at the largest shift ``G`` in [7, 22] that fits. If a
part rounds up out of range, ``G - 1`` is used. ``G - 7`` is recorded.

Every output value is ``sat16(round((g * x) >> (G + 2)))``, for ``r_kj``
with ``x = u_k[j]`` and for ``z_k`` with ``x = y_k``.

6. Record layout
================

The record of one tone is 384 bits. Slice ``s`` (bits ``128s+127`` to
``128s``) is stored in macro slice ``s``. The fields are placed as below,
and the package gives their offsets and access functions.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``43r + 0``
     - Swap bit of rotation ``r`` (0 to 5)
   * - ``43r + 14 : 43r + 1``
     - ``mu`` in-phase mantissa
   * - ``43r + 28 : 43r + 15``
     - ``mu`` quadrature mantissa
   * - ``43r + 37 : 43r + 29``
     - ``K``, kappa mantissa
   * - ``43r + 42 : 43r + 38``
     - ``KE``, kappa exponent
   * - ``262 + 5c : 258 + 5c``
     - ``F - 9`` of column ``c`` (0 to 2)
   * - ``283 + 26k : 273 + 26k``
     - ``g_k`` in-phase mantissa
   * - ``294 + 26k : 284 + 26k``
     - ``g_k`` quadrature mantissa
   * - ``298 + 26k : 295 + 26k``
     - ``G - 7`` of row ``k``
   * - ``381 : 377``
     - Column order code
   * - ``383 : 382``
     - Spare, written 0

7. Defined results
==================

The cases below are tested in ``tests/test_model.py``. Values are output
LSBs.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - All-zero matrix
     - ``R = 0``, order 0, every rotation the identity, ``z = round(y / 4)``
   * - Zero column, others (0.5,0,0,0), (0,0.6,0,0), (0,0,0.7,0)
     - Zero diagonal, ``r01 = 4096``, ``r12 = 4915``, ``r23 = 5735``
   * - One-LSB columns
     - Every ``|R|`` value at most 1, ``||z||`` within 1% of ``||y||``
   * - One-LSB column beside full-scale columns
     - ``R^H R`` within 45 dB of ``H^H H``
   * - Full-scale orthogonal columns (parts +-32,767)
     - ``r_kk`` within 8 of 23,170, off-diagonal within 16, ``z`` within 16
   * - Four equal full-scale columns (-32,768)
     - ``r00`` within 1 of 23,170, other diagonal values at most 1
   * - Dependent columns
     - ``R^H R`` within 45 dB of ``H^H H``, ``z = R P^T x`` for ``y = H x``

A zero pivot keeps ``g_k = sqrt(d_k)``, so the row's other entries and the
receive value pass. The full-scale diagonal is sqrt(8) x 32,767 / 4 in
output LSBs and fits 16 bits. Errors of a few LSBs at full scale come from
the 9-bit kappa and 11-bit ``g`` fields of the record.

8. Accuracy
===========

R and z are compared with double precision after the phase of each
reference row is set so that its diagonal is real and non-negative, and
``z = Q^H y`` uses the same ``Q``. The channels are i.i.d. CN(0, 0.25^2)
of full scale, and ``y = 0.5 (H x + n)`` with unit-power QPSK ``x`` and
noise 30 dB below the signal, both quantized to int16 without clipping.
``python3 -m model.accuracy`` (20 passes of 2,048 tones, seeds 1000 to
1019) gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - R
     - z
   * - Aggregate signal-to-error ratio
     - 63.56 dB
     - 62.07 dB
   * - Worst pass
     - 63.49 dB
     - 61.95 dB
   * - Required
     - 45 dB, no pass below 40 dB
     - 45 dB, no pass below 40 dB

The test runs the same study with 256 tones a pass.

9. Unit latencies
=================

The latencies below are in ``qrd_arith_pkg.sv``, counted from the input
cycle to the output cycle.

.. list-table::
   :header-rows: 1

   * - Unit
     - Latency
     - Rate
   * - ``qrd_norm_sort``
     - ``NORM_SORT_LAT`` = 6
     - One matrix per 8 cycles
   * - ``qrd_boundary``, columns 0 to 2
     - ``BOUNDARY_LAT`` = 24
     - One column per 8 cycles
   * - ``qrd_boundary``, column 3
     - ``BOUNDARY_LAST_LAT`` = 5
     - One column per 8 cycles
   * - ``qrd_coef``
     - ``COEF1_LAT`` = 1, ``COEF2_LAT`` = 3
     - One rotation a cycle
   * - ``qrd_row_scale``
     - ``ROW_SCALE_LAT`` = 12
     - One row a cycle
   * - ``qrd_scale_out``
     - ``SCALE_OUT_LAT`` = 4
     - One product a cycle

The coef1 path runs from the record fields to the output register in one
cycle, with the negation placed after the rounding shift. The coef2 path
registers the fields first, then forms the product, then rounds. The
output scaling registers its operands before the products. The unit
weight (``m = 2^15``, ``f = 0``) is given in the package as
``WEIGHT_ONE``.

A boundary unit takes the rows of its column one a cycle and then issues
the rotations one a cycle, and each of its product units serves a fixed
list of steps within 8 cycles of the job (section 3.5). It therefore
accepts a new column job no sooner than 8 cycles after the previous one,
at any spacing from 8 cycles up, and an assertion in the unit checks this.
Most job values are held in registers written once per job and read
within the 8 cycles that follow. Short delay lines carry the values of a
rotation from stage to stage and the raw mu values until the column's
shift is known.

10. Unit sizes and timing
=========================

Each unit was synthesized alone at the SS corner with the RVT and LVT
libraries and an input delay of 50 ps, with the register settings of the
project's synthesis. The first runs used a 600 ps clock, which leaves
about 250 ps of the 851 ps period for placement, because placement added
100 to 180 ps to the units in the partition. The table below gives the
cells, the registers among them, the worst slack of the path report and
the slack of the layout estimate at 600 ps, before and after the timing
changes of commit 4ec11a9, with the row-scale row as updated in commit
52e9fae. These figures belong to the latencies of that time (sort 8,
column 3 boundary 7, row scale 18). The later changes of the sort, the
column 3 boundary and the row scale were run at 851 ps and are listed
further below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Path slack before
     - Path slack after
     - Estimate after
   * - ``qrd_boundary``, column 0
     - 20,332
     - 20,081
     - 3,264
     - 3,274
     - -150 ps
     - -209 ps
     - -56 ps
   * - ``qrd_boundary``, column 1
     - 16,412
     - 16,915
     - 2,851
     - 2,861
     - -281 ps
     - -160 ps
     - -39 ps
   * - ``qrd_boundary``, column 2
     - 14,280
     - 13,967
     - 2,400
     - 2,410
     - -208 ps
     - -176 ps
     - -54 ps
   * - ``qrd_boundary``, column 3
     - 4,536
     - 3,730
     - 734
     - 569
     - -46 ps
     - -27 ps
     - +5 ps
   * - ``qrd_row_scale``
     - 12,129
     - 12,292
     - 2,176
     - 2,066
     - -216 ps
     - -43 ps
     - +1 ps
   * - ``qrd_norm_sort``
     - 9,991
     - 11,024
     - 1,432
     - 1,699
     - -103 ps
     - -36 ps
     - 0 ps
   * - ``qrd_scale_out``
     - 3,973
     - 4,751
     - 293
     - 365
     - -70 ps
     - -42 ps
     - 0 ps
   * - ``qrd_coef``
     - 2,070
     - 2,151
     - 128
     - 175
     - -56 ps
     - -14 ps
     - 0 ps

In those runs the remaining paths of the row scale, sort, output scaling
and coefficient units were half-array multiplier stages (an 11 by 12 to
18 by 9 array and its carry-propagate adder), at 614 to 643 ps. The
boundary units of
columns 0 to 2 still miss the 600 ps clock. Their worst paths pass through
the selects of the shared units, the reciprocal's first stage (seed table
and product in one cycle) and the mu rounding shift, and the worst
endpoint moved by 50 to 140 ps between runs with small RTL changes, so the
figures above are those of one run. Column 0's worst path after the change
is the row normalization from the inputs, which was not changed. Before the
row scale changes, one path out of reach made synthesis relax the whole
clock, so its other paths were not optimized.

The row scale now takes 12 cycles, with an inverse square root of four.
The root looks up the seed, the seed square and the negated product of
the input's top bits and the seed square in the input cycle, so the seed
error in the second cycle is one nine-bit product and a sum. The Newton
step's two half products follow in the third cycle, and their sum with
the seed is rounded and saturated in the fourth. The diagonal shift and
the scale exponent are formed ahead of the root's delay line in place of
three exponents. The sort now sums the sixteen half-square and cross
terms of a column in one stage and feeds the pairwise order to the ranks
and the output select in the same cycle, and the column 3 boundary unit
follows section 3.5. The figures of these changes at 851 ps, as given in
the commit of each, are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Commit
     - Latency
     - Cells
     - Registers
     - Worst path
   * - ``qrd_norm_sort``
     - b3bf39b
     - 8 to 6
     - 8,852 to 8,636
     - 1,699 to 1,563
     - -34 ps to -45 ps
   * - ``qrd_boundary``, column 3
     - 37e3403
     - 7 to 5
     - 3,141 to 3,024
     - 569 to 495
     - -47 ps to -33 ps
   * - ``qrd_row_scale``
     - 1802de1
     - 18 to 13
     - 9,822 to 8,876
     - 2,066 to 1,496
     - -47 ps to -35 ps
   * - ``qrd_row_scale``
     - 9bc009e
     - 13 to 12
     - 8,876 to 8,494
     - 1,496 to 1,357
     - -44 ps

The worst path of the sort after its change is the unchanged input select
and cross products. The root of commit 9bc009e gave the same result as
the root before it on every mantissa from 2^15 to 2^17.

The boundary unit of column 0 had 75,428 cells and 16,303 registers, and
missed the clock by 275 ps, when it computed every row and rotation at
once. The table below compares the four boundary units before and after
their product units were shared within a job as in section 3.5.

.. list-table::
   :header-rows: 1

   * - Column
     - Cells before
     - Cells after
     - Registers before
     - Registers after
   * - 0
     - 24,497
     - 19,603
     - 4,212
     - 3,264
   * - 1
     - 23,607
     - 16,222
     - 3,976
     - 2,851
   * - 2
     - 22,021
     - 13,635
     - 3,737
     - 2,400
   * - 3
     - 5,442
     - 4,261
     - 982
     - 734
   * - All four
     - 75,567
     - 53,721
     - 12,907
     - 9,249
