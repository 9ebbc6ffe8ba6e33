# =============================================================================
# qrd_arith.py
# Bit-exact tone arithmetic of the QR preprocessor
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------

LANE_W = 22
COEF_W = 18
COEF_FRAC = 14
OUT_W = 16

WEIGHT_MANT_W = 16
WEIGHT_EXP_W = 4
ENERGY_MANT_W = 16
ENERGY_EXP_W = 8

MU_W = 14
MU_EXP_W = 5
MU_SHIFT_MIN = 9
KAPPA_MANT_W = 9
KAPPA_EXP_W = 5
G_MANT_W = 11
G_EXP_W = 4
G_SHIFT_MIN = 7
ORDER_W = 5

ROTATIONS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
FIRST_ROTATION = (0, 3, 5, 6)

# Record layout
ROT_SWAP_OFF = 0
ROT_MU_RE_OFF = 1
ROT_MU_IM_OFF = ROT_MU_RE_OFF + MU_W
ROT_KM_OFF = ROT_MU_IM_OFF + MU_W
ROT_KE_OFF = ROT_KM_OFF + KAPPA_MANT_W
ROT_FIELD_W = ROT_KE_OFF + KAPPA_EXP_W
G_RE_OFF = 0
G_IM_OFF = G_MANT_W
G_EXP_OFF = 2 * G_MANT_W
G_FIELD_W = 2 * G_MANT_W + G_EXP_W
REC_ROT_LSB = 0
REC_MU_EXP_LSB = REC_ROT_LSB + 6 * ROT_FIELD_W
REC_G_LSB = REC_MU_EXP_LSB + 3 * MU_EXP_W
REC_ORDER_LSB = REC_G_LSB + 4 * G_FIELD_W
REC_SPARE_LSB = REC_ORDER_LSB + ORDER_W
RECORD_W = 384

WEIGHT_ONE = (1 << 15, -15)


# -----------------------------------------------------------------------------
# Integer helpers
# -----------------------------------------------------------------------------

def wrap(value, width):
    mask = (1 << width) - 1
    value &= mask
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Shift right with round half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def signed_length(value):
    """Bits needed besides the sign bit."""
    return (value if value >= 0 else ~value).bit_length()


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# -----------------------------------------------------------------------------
# Floating values: (m, e) is m * 2^e, m in [2^15, 2^16), or (0, 0)
# -----------------------------------------------------------------------------

def fnorm(value, exponent):
    if value == 0:
        return (0, 0)
    length = value.bit_length()
    if length > 16:
        return (value >> (length - 16), exponent + length - 16)
    return (value << (16 - length), exponent - (16 - length))


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return (0, 0)
    return fnorm(a[0] * b[0], a[1] + b[1])


def fsum(terms):
    """Sum aligned to the largest term with two guard bits, floor shifts."""
    live = [t for t in terms if t[0] != 0]
    if not live:
        return (0, 0)
    top = max(t[1] for t in live)
    total = 0
    for mant, exponent in live:
        total += (mant << 2) >> (top - exponent)
    return fnorm(total, top - 2)


def fgreater(a, b):
    if a[0] == 0:
        return False
    if b[0] == 0:
        return True
    if a[1] != b[1]:
        return a[1] > b[1]
    return a[0] > b[0]


def fvalue(a):
    return math.ldexp(a[0], a[1])


# -----------------------------------------------------------------------------
# Reciprocal and inverse square root
# -----------------------------------------------------------------------------

def recip_seed(index):
    """10-bit seed near 2^10 / M at the middle of interval index of 128."""
    divisor = 257 + 2 * index
    return ((1 << 19) + divisor) // (2 * divisor)


RECIP_SEED = [recip_seed(i) for i in range(128)]


def recip16(mant):
    """About 2^31 / mant for mant in [2^15, 2^16): seed and one Newton step."""
    seed = RECIP_SEED[(mant >> 8) & 127]
    product = mant * seed
    error = wrap((1 << 25) - product, 19)
    result = (seed << 6) + ((seed * error) >> 19)
    return min(result, (1 << 16) - 1)


def frecip(a):
    if a[0] == 0:
        return (0, 0)
    return fnorm(recip16(a[0]), -31 - a[1])


def rsqrt_seed(index):
    """12-bit seed near 2^12 / sqrt(M), M = (index + 64.5) / 64."""
    target = (1 << 33) // (2 * index + 129)
    root = math.isqrt(target)
    return (root + 1) // 2


RSQRT_SEED = [rsqrt_seed(i) for i in range(192)]


def rsqrt16(mant_in):
    """About 2^16 / sqrt(mant_in / 2^15) for mant_in in [2^15, 2^17)."""
    seed = RSQRT_SEED[(mant_in >> 9) - 64]
    square = (seed * seed) >> 8
    product = mant_in * square
    error = wrap((1 << 31) - product, 26) >> 6
    result = (seed << 4) + ((seed * error) >> 22)
    return min(result, (1 << 16) - 1)


def frsqrt(a):
    if a[0] == 0:
        return (0, 0)
    mant, exponent = a
    if exponent & 1:
        mant_in = mant
        half = (exponent + 15) >> 1
    else:
        mant_in = mant << 1
        half = (exponent + 14) >> 1
    return fnorm(rsqrt16(mant_in), -16 - half)


# -----------------------------------------------------------------------------
# Packed formats at the unit ports
# -----------------------------------------------------------------------------

def weight_pack(weight):
    mant, exponent = weight
    field = max(-(1 << (WEIGHT_EXP_W - 1)), min((1 << (WEIGHT_EXP_W - 1)) - 1, exponent + 15))
    return (to_unsigned(field, WEIGHT_EXP_W) << WEIGHT_MANT_W) | mant


def weight_unpack(word):
    mant = word & ((1 << WEIGHT_MANT_W) - 1)
    field = wrap(word >> WEIGHT_MANT_W, WEIGHT_EXP_W)
    return (mant, field - 15)


def energy_pack(energy):
    mant, exponent = energy
    return (to_unsigned(exponent, ENERGY_EXP_W) << ENERGY_MANT_W) | mant


def energy_unpack(word):
    mant = word & ((1 << ENERGY_MANT_W) - 1)
    return (mant, wrap(word >> ENERGY_MANT_W, ENERGY_EXP_W))


def weight_clamp(weight):
    """Keep a weight inside the exponent range of its port format."""
    if weight[0] == 0:
        return (1 << 15, -15 - (1 << (WEIGHT_EXP_W - 1)))
    return weight_unpack(weight_pack(weight))


# -----------------------------------------------------------------------------
# Lane operation
# -----------------------------------------------------------------------------

def lane_op(x, m, w):
    """sat(x + round(m * w / 2^COEF_FRAC)), complex parts as (re, im)."""
    half = 1 << (COEF_FRAC - 1)
    product_re = m[0] * w[0] - m[1] * w[1]
    product_im = m[0] * w[1] + m[1] * w[0]
    out_re = x[0] + ((product_re + half) >> COEF_FRAC)
    out_im = x[1] + ((product_im + half) >> COEF_FRAC)
    return (saturate(out_re, LANE_W), saturate(out_im, LANE_W))


# -----------------------------------------------------------------------------
# Column norm and sort
# -----------------------------------------------------------------------------

def order_code(perm):
    code = 0
    for i, weight in enumerate((6, 2, 1)):
        smaller = sum(1 for later in perm[i + 1:] if later < perm[i])
        code += weight * smaller
    return code


def norm_sort(H):
    """Returns (energies, perm, code, sorted) with sorted[4*k + row] of H P."""
    energies = []
    for col in range(4):
        energies.append(sum(H[row][col][0] ** 2 + H[row][col][1] ** 2 for row in range(4)))
    perm = sorted(range(4), key=lambda col: (energies[col], col))
    ordered = []
    for k in range(4):
        for row in range(4):
            ordered.append(tuple(H[row][perm[k]]))
    return energies, perm, order_code(perm), ordered


# -----------------------------------------------------------------------------
# Boundary unit
# -----------------------------------------------------------------------------

def norm_complex(value):
    """Common left shift n of both 22-bit parts and their 16-bit top parts."""
    flags = 0
    for part in value:
        sign = -1 if part < 0 else 0
        flags |= (part ^ sign) & ((1 << (LANE_W - 1)) - 1)
    shift = (LANE_W - 1) - flags.bit_length()
    top = tuple(wrap(part << shift, LANE_W) >> (LANE_W - 16) for part in value)
    return top, shift


def row_terms(value, weight):
    """Per-row values of one column: normalized part, |v|^2 and energy."""
    top, shift = norm_complex(value)
    power = top[0] * top[0] + top[1] * top[1]
    magnitude = fnorm(power, 2 * (6 - shift))
    energy = fmul(weight, magnitude)
    power_norm = fnorm(power, 0)
    inverse = (0, 0)
    raw_recip = 0
    if power:
        raw_recip = recip16(power_norm[0])
        inverse = fnorm(raw_recip, -31 - power_norm[1] - 2 * (6 - shift))
    return {
        "top": top, "shift": shift, "power": power, "magnitude": magnitude,
        "energy": energy, "power_exp": power_norm[1], "raw_recip": raw_recip,
        "inverse": inverse,
    }


def kappa_pack(kappa):
    """9-bit mantissa K and field KE, kappa = K * 2^-(KE + 2), 0 as K = 0."""
    if kappa[0] == 0:
        return 0, 0
    mant = (kappa[0] + (1 << 6)) >> 7
    exponent = kappa[1] + 7
    if mant == 1 << KAPPA_MANT_W:
        mant >>= 1
        exponent += 1
    field = -exponent - 2
    if field < 0:
        return (1 << KAPPA_MANT_W) - 1, 0
    if field > (1 << KAPPA_EXP_W) - 1:
        return 0, 0
    return mant, field


def boundary(column, values, weights):
    """One column's rotations.

    values: the column's lane values (re, im) of rows 0..3 (rows < column
    ignored); weights: (m, e) of rows 0..3. Returns a dict with swap,
    mu_re, mu_im, kappa_mant, kappa_exp (lists of 3, unused entries 0),
    mu_exp, weights (rows 0..3, row < column passed through), pivot, energy.
    """
    k = column
    rows = {i: row_terms(values[i], weights[i]) for i in range(k, 4)}

    prefix = {}
    for q in range(k, 4):
        prefix[q] = fsum([rows[i]["energy"] for i in range(k, q + 1)])

    swaps = []
    pivot_before = {}
    pivot_after = {k: k}
    current = k
    for q in range(k + 1, 4):
        swap = fgreater(rows[q]["energy"], prefix[q - 1])
        swaps.append(int(swap))
        pivot_before[q] = current
        if swap:
            current = q
        pivot_after[q] = current

    def pivot_weight(q):
        if q == k or prefix[q][0] == 0:
            return weights[k]
        return fmul(prefix[q], rows[pivot_after[q]]["inverse"])

    raw_mu = []
    kappas = []
    out_weights = list(weights)
    for q in range(k + 1, 4):
        swap = swaps[q - k - 1]
        before = pivot_before[q]
        after = pivot_after[q]
        target = before if swap else q
        previous_weight = pivot_weight(q - 1)
        if prefix[q][0] == 0:
            raw_mu.append((0, 0, 0))
            kappas.append((0, 0))
            out_weights[q] = weights[q]
            continue
        a = rows[after]
        b = rows[target]
        num_re = (b["top"][0] * a["top"][0] + b["top"][1] * a["top"][1]) >> 15
        num_im = (b["top"][1] * a["top"][0] - b["top"][0] * a["top"][1]) >> 15
        exponent = -16 - a["power_exp"] + a["shift"] - b["shift"]
        raw_mu.append((num_re * a["raw_recip"], num_im * a["raw_recip"], exponent))
        target_weight = previous_weight if swap else weights[q]
        pre_weight = weights[q] if swap else previous_weight
        inverse_total = frecip(prefix[q])
        kappa = fmul(fmul(target_weight, a["magnitude"]), inverse_total)
        kappas.append(kappa)
        out_weights[q] = fmul(pre_weight, kappa)
    out_weights[k] = pivot_weight(3)

    # shared mu exponent of the column
    shift_max = MU_SHIFT_MIN + (1 << MU_EXP_W) - 1
    shift = shift_max
    for re, im, exponent in raw_mu:
        for part in (re, im):
            if part:
                shift = min(shift, 13 - exponent - signed_length(part))
    shift = max(MU_SHIFT_MIN, shift)
    mu_re, mu_im = [0, 0, 0], [0, 0, 0]
    for i, (re, im, exponent) in enumerate(raw_mu):
        amount = -(exponent + shift)
        mu_re[i] = saturate(round_shift(re, amount), MU_W)
        mu_im[i] = saturate(round_shift(im, amount), MU_W)

    kappa_mant, kappa_exp = [0, 0, 0], [0, 0, 0]
    for i, kappa in enumerate(kappas):
        kappa_mant[i], kappa_exp[i] = kappa_pack(kappa)

    out_weights = [weight_clamp(w) if i >= k else w for i, w in enumerate(out_weights)]
    swap_list = swaps + [0] * (3 - len(swaps))
    return {
        "swap": swap_list, "mu_re": mu_re, "mu_im": mu_im, "mu_exp": shift - MU_SHIFT_MIN,
        "kappa_mant": kappa_mant, "kappa_exp": kappa_exp, "weights": out_weights,
        "pivot": tuple(values[pivot_after[3]]), "energy": prefix[3],
    }


# -----------------------------------------------------------------------------
# Lane coefficients
# -----------------------------------------------------------------------------

def coef(mu_re, mu_im, mu_exp, kappa_mant, kappa_exp):
    """Returns (coef1, coef2) as complex tuples, coef1 = -mu, coef2 = kappa conj(mu)."""
    shift = mu_exp + MU_SHIFT_MIN
    amount = shift - COEF_FRAC
    coef1 = (saturate(round_shift(-mu_re, amount), COEF_W),
             saturate(round_shift(-mu_im, amount), COEF_W))
    amount2 = shift + kappa_exp - 9
    coef2 = (saturate(round_shift((kappa_mant * mu_re) << 3, amount2), COEF_W),
             saturate(round_shift((kappa_mant * -mu_im) << 3, amount2), COEF_W))
    return coef1, coef2


# -----------------------------------------------------------------------------
# Row scale and output scaling
# -----------------------------------------------------------------------------

def row_scale(weight, energy, pivot):
    """Returns (g_re, g_im, g_exp, diag) for one row."""
    zero = energy[0] == 0
    root_in = weight if zero else energy
    inverse_root = frsqrt(root_in)
    diag = 0
    if not zero:
        root = fmul(energy, inverse_root)
        diag = min(round_shift(root[0], 2 - root[1]), (1 << (OUT_W - 1)) - 1)
    scale = fmul(weight, inverse_root)
    if zero:
        raw = (scale[0] << 14, 0)
        exponent = scale[1] - 14
    else:
        top, shift = norm_complex(pivot)
        raw = (scale[0] * top[0], -scale[0] * top[1])
        exponent = scale[1] + 6 - shift
    shift_max = G_SHIFT_MIN + (1 << G_EXP_W) - 1
    g_shift = shift_max
    for part in raw:
        if part:
            g_shift = min(g_shift, 10 - exponent - signed_length(part))
    g_shift = max(G_SHIFT_MIN, g_shift)

    # a part that rounds up out of range takes the next coarser shift
    limit = 1 << (G_MANT_W - 1)
    rounded = [round_shift(part, -(exponent + g_shift)) for part in raw]
    if g_shift > G_SHIFT_MIN and any(part >= limit for part in rounded):
        g_shift -= 1
        rounded = [round_shift(part, -(exponent + g_shift)) for part in raw]
    g_re = saturate(rounded[0], G_MANT_W)
    g_im = saturate(rounded[1], G_MANT_W)
    return g_re, g_im, g_shift - G_SHIFT_MIN, diag


def scale_out(g_re, g_im, g_exp, x):
    """g * x at the output scale 2^-2, rounded half up and saturated."""
    amount = g_exp + G_SHIFT_MIN + 2
    product_re = g_re * x[0] - g_im * x[1]
    product_im = g_re * x[1] + g_im * x[0]
    return (saturate(round_shift(product_re, amount), OUT_W),
            saturate(round_shift(product_im, amount), OUT_W))


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def put_field(record, lsb, width, value):
    return record | (to_unsigned(value, width) << lsb)


def get_field(record, lsb, width, signed=False):
    value = (record >> lsb) & ((1 << width) - 1)
    return wrap(value, width) if signed else value


def record_rotation(record, rot):
    base = REC_ROT_LSB + ROT_FIELD_W * rot
    column = ROTATIONS[rot][0]
    return {
        "swap": get_field(record, base + ROT_SWAP_OFF, 1),
        "mu_re": get_field(record, base + ROT_MU_RE_OFF, MU_W, True),
        "mu_im": get_field(record, base + ROT_MU_IM_OFF, MU_W, True),
        "kappa_mant": get_field(record, base + ROT_KM_OFF, KAPPA_MANT_W),
        "kappa_exp": get_field(record, base + ROT_KE_OFF, KAPPA_EXP_W),
        "mu_exp": get_field(record, REC_MU_EXP_LSB + MU_EXP_W * column, MU_EXP_W),
    }


def record_g(record, row):
    base = REC_G_LSB + G_FIELD_W * row
    return (get_field(record, base + G_RE_OFF, G_MANT_W, True),
            get_field(record, base + G_IM_OFF, G_MANT_W, True),
            get_field(record, base + G_EXP_OFF, G_EXP_W))


def record_order(record):
    return get_field(record, REC_ORDER_LSB, ORDER_W)


def rotation_coefs(fields):
    return coef(fields["mu_re"], fields["mu_im"], fields["mu_exp"],
                fields["kappa_mant"], fields["kappa_exp"])


# -----------------------------------------------------------------------------
# Channel pass and data pass
# -----------------------------------------------------------------------------

def channel_trace(H):
    """Channel pass with every unit's inputs and outputs kept for the benches."""
    _, perm, code, ordered = norm_sort(H)
    rows = [[ordered[4 * k + row] for k in range(4)] for row in range(4)]
    weights = [WEIGHT_ONE] * 4
    record = put_field(0, REC_ORDER_LSB, ORDER_W, code)
    trace = {"perm": perm, "order": code, "boundary": [], "row_scale": [],
             "coef": [], "lane": [], "scale_out": []}
    R = [[(0, 0)] * 4 for _ in range(4)]
    diag = [0] * 4
    for k in range(4):
        column = [rows[i][k] for i in range(4)]
        result = boundary(k, column, weights)
        trace["boundary"].append((k, column, list(weights), result))
        if k < 3:
            record = put_field(record, REC_MU_EXP_LSB + MU_EXP_W * k, MU_EXP_W, result["mu_exp"])
        for i, q in enumerate(range(k + 1, 4)):
            rot = FIRST_ROTATION[k] + i
            base = REC_ROT_LSB + ROT_FIELD_W * rot
            record = put_field(record, base + ROT_SWAP_OFF, 1, result["swap"][i])
            record = put_field(record, base + ROT_MU_RE_OFF, MU_W, result["mu_re"][i])
            record = put_field(record, base + ROT_MU_IM_OFF, MU_W, result["mu_im"][i])
            record = put_field(record, base + ROT_KM_OFF, KAPPA_MANT_W, result["kappa_mant"][i])
            record = put_field(record, base + ROT_KE_OFF, KAPPA_EXP_W, result["kappa_exp"][i])
            coef1, coef2 = coef(result["mu_re"][i], result["mu_im"][i], result["mu_exp"],
                                result["kappa_mant"][i], result["kappa_exp"][i])
            trace["coef"].append(((result["mu_re"][i], result["mu_im"][i], result["mu_exp"],
                                   result["kappa_mant"][i], result["kappa_exp"][i]),
                                  coef1, coef2))
            if result["swap"][i]:
                rows[k], rows[q] = rows[q], rows[k]
            for j in range(k + 1, 4):
                out = lane_op(rows[q][j], coef1, rows[k][j])
                trace["lane"].append((rows[q][j], coef1, rows[k][j], out))
                rows[q][j] = out
            for j in range(k + 1, 4):
                out = lane_op(rows[k][j], coef2, rows[q][j])
                trace["lane"].append((rows[k][j], coef2, rows[q][j], out))
                rows[k][j] = out
        weights = result["weights"]
        g_re, g_im, g_exp, diag[k] = row_scale(weights[k], result["energy"], result["pivot"])
        trace["row_scale"].append((weights[k], result["energy"], result["pivot"],
                                   (g_re, g_im, g_exp, diag[k])))
        record = put_field(record, REC_G_LSB + G_FIELD_W * k + G_RE_OFF, G_MANT_W, g_re)
        record = put_field(record, REC_G_LSB + G_FIELD_W * k + G_IM_OFF, G_MANT_W, g_im)
        record = put_field(record, REC_G_LSB + G_FIELD_W * k + G_EXP_OFF, G_EXP_W, g_exp)
        for j in range(k + 1, 4):
            R[k][j] = scale_out(g_re, g_im, g_exp, rows[k][j])
            trace["scale_out"].append(((g_re, g_im, g_exp), rows[k][j], R[k][j]))
    values = list(diag)
    for k, j in ROTATIONS:
        values.extend(R[k][j])
    trace["values"] = values
    trace["record"] = record
    return trace


def channel(H):
    """H[row][col] = (re, im) int16. Returns (values[16], order_code, record)."""
    trace = channel_trace(H)
    return trace["values"], trace["order"], trace["record"]


def rotate(record, y):
    """y: 4 complex int16 tuples. Returns z[4] at the output scale."""
    rows = [tuple(v) for v in y]
    for rot, (k, q) in enumerate(ROTATIONS):
        fields = record_rotation(record, rot)
        coef1, coef2 = rotation_coefs(fields)
        if fields["swap"]:
            rows[k], rows[q] = rows[q], rows[k]
        rows[q] = lane_op(rows[q], coef1, rows[k])
        rows[k] = lane_op(rows[k], coef2, rows[q])
    return [scale_out(*record_g(record, k), rows[k]) for k in range(4)]


# -----------------------------------------------------------------------------
# Value helpers for tests
# -----------------------------------------------------------------------------

def values_to_matrix(values):
    """Output values to a 4x4 complex upper-triangular R at input scale."""
    scale = 2.0 ** -13
    R = [[0j] * 4 for _ in range(4)]
    for k in range(4):
        R[k][k] = complex(values[k] * scale, 0.0)
    for i, (k, j) in enumerate(ROTATIONS):
        R[k][j] = complex(values[4 + 2 * i], values[5 + 2 * i]) * scale
    return R
