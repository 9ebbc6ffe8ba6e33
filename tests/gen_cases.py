#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Top-level testbench vectors from the models
# =============================================================================

import argparse
import importlib
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import qrd_arith as arith_model  # noqa: E402
from model import qrd_stream as stream  # noqa: E402

FULL = 32767
LOW = -32768

# Sizes of the testbench arrays
BEAT_TABLE_MAX = 32768
EXPECT_TABLE_MAX = 32768
SEQUENCE_MAX = 81920
SCRIPT_MAX = 4096

OP_SEND = 1
OP_EXPECT = 2
OP_PHASE = 3
OP_END = 4


# -----------------------------------------------------------------------------
# Arithmetic model with memoized results
# -----------------------------------------------------------------------------

class CachedArith:
    def __init__(self, module):
        self.module = module
        self.channels = {}
        self.rotations = {}

    def channel(self, H):
        key = tuple(tuple(row) for row in H)
        if key not in self.channels:
            values, order, record = self.module.channel([list(row) for row in H])
            self.channels[key] = (list(values), order, record)
        return self.channels[key]

    def rotate(self, record, y):
        key = (record, tuple(y))
        if key not in self.rotations:
            z = self.module.rotate(record, list(y))
            self.rotations[key] = [tuple(s) for s in z]
        return self.rotations[key]


# -----------------------------------------------------------------------------
# Channel matrices and receive vectors
# -----------------------------------------------------------------------------

def clip(value):
    return max(LOW, min(FULL, int(round(value))))


def rayleigh_matrix(rng, sigma=0.25):
    part = sigma / math.sqrt(2) * 32768
    return [[(clip(rng.gauss(0, part)), clip(rng.gauss(0, part)))
             for _ in range(4)] for _ in range(4)]


def receive_vector(rng, H, amplitude=0.5, noise=0.01):
    level = amplitude / math.sqrt(2)
    x = [(rng.choice((-level, level)), rng.choice((-level, level))) for _ in range(4)]
    y = []
    for r in range(4):
        re = sum(H[r][c][0] * x[c][0] - H[r][c][1] * x[c][1] for c in range(4))
        im = sum(H[r][c][0] * x[c][1] + H[r][c][1] * x[c][0] for c in range(4))
        re += rng.gauss(0, noise * 32768)
        im += rng.gauss(0, noise * 32768)
        y.append((clip(re), clip(im)))
    return y


def from_columns(columns):
    return [[columns[c][r] for c in range(4)] for r in range(4)]


def scaled(column, factor):
    return [(clip(re * factor), clip(im * factor)) for re, im in column]


def extreme_matrices(rng):
    """Defined cases, each with the receive vector used in the data pass."""
    zero = [(0, 0)] * 4
    half = int(0.5 * 32768)
    six = int(round(0.6 * 32768))
    seven = int(round(0.7 * 32768))
    fs_y = [(FULL, FULL)] * 4
    low_y = [(LOW, LOW)] * 4
    mixed_y = [(FULL, LOW), (LOW, FULL), (FULL, FULL), (LOW, LOW)]
    cases = []

    # zero matrix and zero columns
    cases.append((from_columns([zero] * 4), fs_y))
    spread = [[(half, 0), (0, 0), (0, 0), (0, 0)],
              [(0, 0), (six, 0), (0, 0), (0, 0)],
              [(0, 0), (0, 0), (seven, 0), (0, 0)]]
    for position in range(4):
        columns = list(spread)
        columns.insert(position, zero)
        cases.append((from_columns(columns), mixed_y))
    random_columns = rayleigh_matrix(rng)
    columns = [[random_columns[r][c] for r in range(4)] for c in range(4)]
    columns[2] = zero
    cases.append((from_columns(columns), fs_y))

    # linearly dependent columns
    base = [[random_columns[r][c] for r in range(4)] for c in range(4)]
    cases.append((from_columns([base[0], base[1], base[0], base[1]]), mixed_y))
    cases.append((from_columns([base[0], scaled(base[0], 2.0), scaled(base[0], -0.5), base[3]]), fs_y))
    rotated = [(-im, re) for re, im in base[1]]
    cases.append((from_columns([base[1], rotated, scaled(base[1], 3.0), scaled(rotated, -1.0)]), low_y))

    # one-LSB columns
    lsb = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    cases.append((from_columns([lsb, lsb[1:] + lsb[:1], lsb[2:] + lsb[:2], lsb[3:] + lsb[:3]]),
                  [(1, 1), (-1, 1), (1, -1), (-1, -1)]))
    cases.append((from_columns([base[0], [(1, 1)] * 4, base[2], base[3]]), fs_y))
    cases.append((from_columns([[(FULL, FULL)] * 4, [(1, 0), (0, 0), (0, 0), (0, 0)],
                                [(0, 0), (0, 0), (-1, 0), (0, 0)], [(LOW, LOW)] * 4]), mixed_y))

    # full-scale columns
    cases.append((from_columns([[(FULL, FULL)] * 4] * 4), fs_y))
    cases.append((from_columns([[(LOW, LOW)] * 4] * 4), low_y))
    cases.append((from_columns([[(FULL, FULL)] * 4, [(LOW, LOW)] * 4,
                                [(FULL, LOW)] * 4, [(LOW, FULL)] * 4]), mixed_y))

    # full-scale orthogonal columns
    hadamard = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    cases.append(([[(FULL * h, FULL * h) for h in row] for row in hadamard], fs_y))
    cases.append(([[(FULL * h, -FULL * h) for h in row] for row in hadamard], low_y))
    dft = [[1j ** (r * c) for c in range(4)] for r in range(4)]
    cases.append(([[(clip(FULL * v.real), clip(FULL * v.imag)) for v in row] for row in dft], mixed_y))
    cases.append(([[(FULL if r == c else 0, FULL if r == c else 0) for c in range(4)]
                   for r in range(4)], fs_y))
    cases.append(([[(LOW if r + c == 3 else 0, 0) for c in range(4)] for r in range(4)], low_y))

    # equal energies keep the lower column first
    for row_shift in range(4):
        cases.append(([[(20000 if (r + row_shift) % 4 == c else 0, 0) for c in range(4)]
                       for r in range(4)], mixed_y))

    # every column order code
    levels = [1000, 4000, 12000, 30000]
    for code in range(24):
        permutation = order_permutation(code)
        columns = [None] * 4
        for k, column in enumerate(permutation):
            columns[column] = [(levels[k] if r == k else 0, levels[k] // 3) for r in range(4)]
        cases.append((from_columns(columns), receive_vector(rng, from_columns(columns))))
    return cases


def order_permutation(code):
    remaining = [0, 1, 2, 3]
    permutation = []
    for weight in (6, 2, 1, 1):
        index = code // weight
        code %= weight
        permutation.append(remaining.pop(index))
    return permutation


def random_pass(seed):
    rng = random.Random(seed)
    matrices = [rayleigh_matrix(rng) for _ in range(stream.TONES)]
    vectors = [[receive_vector(rng, H) for H in matrices] for _ in range(2)]
    return matrices, vectors


def extreme_pass(seed):
    rng = random.Random(seed)
    matrices = []
    vectors = []
    for H, y in extreme_matrices(rng):
        for _ in range(4):
            matrices.append(H)
            vectors.append(y)
    while len(matrices) < stream.TONES:
        H = stress_matrix(rng)
        matrices.append(H)
        if rng.random() < 0.5:
            vectors.append(receive_vector(rng, H, amplitude=rng.choice((0.5, 1.0, 2.0))))
        else:
            vectors.append([(rng.randint(LOW, FULL), rng.randint(LOW, FULL)) for _ in range(4)])
    return matrices, [vectors]


def stress_matrix(rng):
    """Random matrix of one of four wide-range kinds."""
    kind = rng.randrange(4)
    if kind == 0:
        base = rayleigh_matrix(rng)
        factors = [2.0 ** -rng.randint(0, 12) for _ in range(4)]
        return [[(clip(base[r][c][0] * factors[c]), clip(base[r][c][1] * factors[c]))
                 for c in range(4)] for r in range(4)]
    if kind == 1:
        base = rayleigh_matrix(rng, sigma=0.4)
        source = rng.randrange(4)
        target = (source + rng.randint(1, 3)) % 4
        a = complex(rng.uniform(-1.5, 1.5), rng.uniform(-1.5, 1.5))
        noise = 2.0 ** -rng.randint(4, 14) * 32768
        for r in range(4):
            value = complex(*base[r][source]) * a
            base[r][target] = (clip(value.real + rng.gauss(0, noise)),
                               clip(value.imag + rng.gauss(0, noise)))
        return base
    if kind == 2:
        return [[(rng.randint(LOW, FULL), rng.randint(LOW, FULL)) for _ in range(4)]
                for _ in range(4)]
    return rayleigh_matrix(rng, sigma=rng.uniform(0.5, 0.8))


# -----------------------------------------------------------------------------
# Matrices at the edges of the value ranges
# -----------------------------------------------------------------------------

# Figures that the search drives up, each a real value read off the model's
# trace: the largest lane part entering boundary unit 1, 2 or 3, the largest
# mu part of a column, kappa of a rotation and |g| of a row.
EDGE_FIGURES = ([("lane", k) for k in (1, 2, 3)] + [("mu", k) for k in range(3)]
                + [("kappa", r) for r in range(6)] + [("g", k) for k in range(4)])
EDGE_SEEDS = 2
EDGE_STARTS = 20
EDGE_STEPS = 1000


def edge_figures(H):
    trace = arith_model.channel_trace(H)
    figures = {}
    for k, column, _, _ in trace["boundary"][1:]:
        figures[("lane", k)] = max(max(abs(re), abs(im)) for re, im in column[k:])
    rotation = 0
    for k in range(3):
        figures[("mu", k)] = 0.0
        for _ in range(3 - k):
            (mu_re, mu_im, mu_exp, kappa_mant, kappa_exp), _, _ = trace["coef"][rotation]
            scale = 2.0 ** -(mu_exp + arith_model.MU_SHIFT_MIN)
            figures[("mu", k)] = max(figures[("mu", k)], abs(mu_re) * scale, abs(mu_im) * scale)
            figures[("kappa", rotation)] = kappa_mant * 2.0 ** -(kappa_exp + 2)
            rotation += 1
    for k, (_, _, _, (g_re, g_im, g_exp, _)) in enumerate(trace["row_scale"]):
        figures[("g", k)] = math.hypot(g_re, g_im) * 2.0 ** -(g_exp + arith_model.G_SHIFT_MIN)
    return figures


def nudge(rng, H):
    H = [list(row) for row in H]
    r, c = rng.randrange(4), rng.randrange(4)
    choice = rng.random()
    if choice < 0.3:
        H[r][c] = tuple(rng.choice((FULL, LOW, 0, rng.randint(LOW, FULL))) for _ in range(2))
    elif choice < 0.7:
        H[r][c] = (clip(H[r][c][0] + rng.gauss(0, 3000)), clip(H[r][c][1] + rng.gauss(0, 3000)))
    else:
        factor = 2.0 ** rng.uniform(-3, 1)
        for row in range(4):
            H[row][c] = (clip(H[row][c][0] * factor), clip(H[row][c][1] * factor))
    return H


def climb(rng, figure):
    """Hill climb from the best of a few stress matrices."""
    best_value, best = -1.0, None
    for _ in range(EDGE_STARTS):
        H = stress_matrix(rng)
        value = edge_figures(H)[figure]
        if value > best_value:
            best_value, best = value, H
    for _ in range(EDGE_STEPS):
        H = nudge(rng, best)
        value = edge_figures(H)[figure]
        if value >= best_value:
            best_value, best = value, H
    return best


def variants(H):
    """The matrix negated, conjugated and turned by j, which keep its ranges."""
    return [H,
            [[(clip(-re), clip(-im)) for re, im in row] for row in H],
            [[(re, clip(-im)) for re, im in row] for row in H],
            [[(clip(-im), re) for re, im in row] for row in H]]


def edge_pass(seed):
    rng = random.Random(seed)
    matrices = []
    for figure in EDGE_FIGURES:
        for _ in range(EDGE_SEEDS):
            for H in variants(climb(rng, figure)):
                matrices.extend([H] * 4)
    while len(matrices) < stream.TONES:
        matrices.append(stress_matrix(rng))
    vectors = []
    for H in matrices:
        if rng.random() < 0.5:
            vectors.append(receive_vector(rng, H, amplitude=rng.choice((0.5, 1.0, 2.0))))
        else:
            vectors.append([(rng.randint(LOW, FULL), rng.randint(LOW, FULL)) for _ in range(4)])
    return matrices, [vectors]


def edge_summary(matrices):
    reached = {}
    for H in matrices:
        for figure, value in edge_figures(H).items():
            reached[figure] = max(reached.get(figure, 0.0), value)
    lanes = ", ".join(f"{reached[('lane', k)]:.0f}" for k in (1, 2, 3))
    mus = ", ".join(f"{reached[('mu', k)]:.2f}" for k in range(3))
    kappas = ", ".join(f"{reached[('kappa', r)]:.2f}" for r in range(6))
    gains = ", ".join(f"{reached[('g', k)]:.2f}" for k in range(4))
    return (f"largest lane part into boundary units 1 to 3: {lanes}; |mu| of columns 0 to 2: {mus}; "
            f"kappa of rotations 0 to 5: {kappas}; |g| of rows 0 to 3: {gains}")


# -----------------------------------------------------------------------------
# Shared beat tables
# -----------------------------------------------------------------------------

class Tables:
    def __init__(self):
        self.beats = {}
        self.expects = {}

    def beat(self, beat):
        key = (beat.first, beat.kind, beat.data)
        if key not in self.beats:
            self.beats[key] = len(self.beats)
        return self.beats[key]

    def expect(self, out):
        key = (out.side, out.data)
        if key not in self.expects:
            self.expects[key] = len(self.expects)
        return self.expects[key]


# Pauses of the input of a pass, as (beat, cycles): 1, 6, 3 and 6 cycles
# before beats 3,817, 3,823, 3,824 and 3,839
CLOSE_PAUSES = [(3817, 1), (3823, 6), (3824, 3), (3839, 6)]


def send_with_pauses(case, beats, pauses):
    """Sends a pass as one phase for each pause: a phase's argument is the
    pause behind its last beat, and the last phase is left open."""
    start = 0
    for beat, cycles in pauses:
        case.send(beats[start:beat])
        case.phase(cycles)
        start = beat
    case.send(beats[start:])


class Case:
    """One run: its input sequence, expected outputs and phase marks."""

    def __init__(self, name, tables, arith):
        self.name = name
        self.tables = tables
        self.model = stream.StreamModel(arith)
        self.ops = []
        self.position = 0
        self.send_run = None
        self.expect_run = None
        self.expected = 0

    def send(self, beats):
        for beat in beats:
            index = self.tables.beat(beat)
            if self.send_run and self.send_run[0] + self.send_run[1] == index:
                self.send_run[1] += 1
            else:
                self._flush_send()
                self.send_run = [index, 1]
            for out in self.model.accept(beat):
                self._add_expect(self.tables.expect(out), self.position)
            self.position += 1

    def _add_expect(self, index, source):
        run = self.expect_run
        if run and run[0] + run[1] == index:
            stride = source - (run[2] + run[3] * (run[1] - 1))
            if run[1] == 1 and stride > 0:
                run[3] = stride
            if stride == run[3]:
                run[1] += 1
                self.expected += 1
                return
        self._flush_expect()
        self.expect_run = [index, 1, source, 1]
        self.expected += 1

    def _flush_send(self):
        if self.send_run:
            self.ops.append((OP_SEND, self.send_run[0], self.send_run[1], 0, 0))
        self.send_run = None

    def _flush_expect(self):
        if self.expect_run:
            self.ops.append((OP_EXPECT, *self.expect_run))
        self.expect_run = None

    def phase(self, argument=0):
        self._flush_send()
        self._flush_expect()
        self.ops.append((OP_PHASE, argument, self.position, self.expected, 0))

    def reset(self):
        self.model.reset()

    def self_test(self):
        self.model.self_test_end()

    def finish(self):
        self.phase()
        self.ops.append((OP_END, self.position, self.expected, 0, 0))
        if self.position > SEQUENCE_MAX or self.expected > SEQUENCE_MAX:
            raise ValueError(f"{self.name}: sequence longer than the testbench holds")
        if len(self.ops) > SCRIPT_MAX:
            raise ValueError(f"{self.name}: script longer than the testbench holds")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def add_probe_cases(new, chan_a, chan_b, files, seed):
    """Cases of the pause probe (scripts/pause_probe.sh), outside the bench
    list: in each file seven trials back to back, each a pass whose input
    pauses 2 to 12 times at random beats of a window before its end, for
    1 to 8 cycles and now and then up to 40, and a full-rate pass behind
    it. Sets A and B take turns."""
    for index in range(files):
        case = new(f"pause_probe_{index}")
        for trial in range(7):
            rng = random.Random(seed * 100000 + index * 100 + trial)
            paused, behind = (chan_a, chan_b) if trial % 2 == 0 else (chan_b, chan_a)
            window = rng.choice([40, 200, 600, 2000])
            count = rng.randint(2, 12)
            beats = sorted(rng.sample(range(len(paused) - window, len(paused)), count))
            pauses = [(beat, rng.randint(1, 8) if rng.random() < 0.85 else rng.randint(9, 40))
                      for beat in beats]
            if trial:
                case.phase()
            send_with_pauses(case, paused, pauses)
            case.phase()
            case.send(behind)


def build_cases(arith, probe=None):
    tables = Tables()
    pass_a, vectors_a = random_pass(11)
    pass_b, vectors_b = random_pass(12)
    pass_x, vectors_x = extreme_pass(13)
    pass_e, vectors_e = edge_pass(14)

    chan_a = stream.channel_beats(pass_a)
    chan_b = stream.channel_beats(pass_b)
    chan_x = stream.channel_beats(pass_x)
    data_a1 = stream.data_beats(vectors_a[0])
    data_a2 = stream.data_beats(vectors_a[1])
    data_b1 = stream.data_beats(vectors_b[0])
    data_x1 = stream.data_beats(vectors_x[0])
    chan_e = stream.channel_beats(pass_e)
    data_e1 = stream.data_beats(vectors_e[0])
    cases = []

    def new(name):
        case = Case(name, tables, arith)
        cases.append(case)
        return case

    # Full pass, two symbols, a pass after data and a pass after a pass, all
    # at full rate,
    # then a pass whose input pauses four times close together, for 1, 6, 3
    # and 6 cycles before its beats 3,817, 3,823, 3,824 and 3,839, and a
    # full-rate pass behind it. The argument of a phase is the pause in
    # cycles behind its last beat.
    case = new("workload")
    case.send(chan_a)
    case.phase()
    case.send(data_a1 + data_a2)
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(chan_a)
    case.phase()
    send_with_pauses(case, chan_b, CLOSE_PAUSES)
    case.phase()
    case.send(chan_a)

    # Short pass, full pass and data under random pacing
    case = new("backpressure")
    case.send(chan_b[:201])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:256])

    # Core reset twice in a channel pass
    case = new("reset_channel")
    case.send(chan_a[:640])
    case.phase(601)
    case.reset()
    case.send(chan_a[:432])
    case.phase(400)
    case.reset()
    case.send(chan_a[400:480])
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:128])
    case.phase(64)
    case.reset()
    case.send(chan_b[:128])

    # Core reset entered with beats on offer, then a full pass and data
    case.phase()
    case.send(chan_a[:600])
    case.phase(400)
    case.reset()
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:64])

    # Core reset of an idle core, then the first four tones of a pass, each
    # alone and behind a data beat without a first flag, which is discarded.
    # Every partition takes its first matrix after the reset.
    stray = stream.InBeat(stream.KIND_DATA, 0, data_a1[5].data)
    case.phase()
    case.phase()
    case.reset()
    for tone in range(4):
        case.send([stray] + chan_a[2 * tone:2 * tone + 2])
        if tone < 3:
            case.phase()

    # Core reset in a data symbol
    case = new("reset_data")
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:300])
    case.phase(150)
    case.reset()
    case.send(data_a1[150:200])
    case.send(data_a1[:32])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:128])
    case.phase(64)
    case.reset()
    case.send(chan_a[:128])

    # Core reset pulses that span no clock edge, with R beats in flight, at
    # each cycle of the 8-cycle result cadence
    case.phase()
    for shift in range(8):
        case.send((chan_b if shift % 2 else chan_a)[:1400])
        case.phase(1200 + shift)
        case.reset()
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:64])

    # Ring reset under core traffic
    case = new("ring_reset")
    case.send(chan_a[:2400])

    # Data right after the last channel beat
    case = new("data_after_channel")
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:256])

    # A channel beat without a first flag right after a full pass, then a
    # symbol
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(chan_a[1:2])
    case.phase()
    case.send(data_a1)

    # Symbols after idle lanes with a bubble of one or three cycles behind
    # their first beat, and a symbol behind a stray channel beat after a
    # pass, each at full rate after the bubble. The argument holds the
    # bubble (bits 15 to 8) and the beats ahead of it.
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(data_a1)
    case.phase((1 << 8) | 1)
    case.send(data_a2)
    case.phase((3 << 8) | 1)
    case.send(chan_a)
    case.phase()
    case.send(chan_a[1:2])
    case.phase()
    case.send(data_a1)

    # Channel pass right after data
    case = new("channel_after_data")
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:128])
    case.phase()
    case.send(chan_b[:600])
    case.phase()
    case.send(data_b1[:16])

    # A full pass right behind a full symbol
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(data_a1)
    case.phase()
    case.send(chan_b)

    # Defined cases of the arithmetic, then the edges of the value ranges
    # and the scan hold in mid-symbol
    case = new("extremes")
    case.send(chan_x)
    case.phase()
    case.send(data_x1)
    case.phase()
    case.send(chan_e)
    case.phase()
    case.send(data_e1)
    case.phase()
    case.send(data_e1[:512])
    case.phase(256)
    case.reset()
    case.send(chan_e[:128])
    print(f"extremes, set E: {edge_summary(pass_e)}")

    # Self-test without a fault
    case = new("bist")
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:64])
    case.phase()
    case.self_test()
    case.send(data_a1[:64])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:64])

    # Self-test with a fault, requested in mid-data
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:512])
    case.phase(200)
    case.self_test()
    case.reset()
    case.send(chan_b[:400])

    # Two self-tests by the integration sequence without a core reset, the
    # second with a fault
    case.phase()
    case.send(chan_a)
    case.phase()
    case.send(data_a1[:64])
    case.phase()
    case.self_test()
    case.self_test()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:64])

    # Self-test cut in its reads by a core reset pulse that spans no edge
    case.phase()
    case.phase()
    case.self_test()
    case.reset()
    case.send(chan_b[:128])

    # Discard rules and restarts
    case = new("stream_rules")
    case.send(data_a1[:32])
    case.phase()
    mismatch_data = stream.InBeat(stream.KIND_DATA, 0, data_a1[5].data)
    mismatch_channel = stream.InBeat(stream.KIND_CHANNEL, 0, chan_a[7].data)
    case.send(chan_a[:21] + [mismatch_data] + chan_a[21:40] + [mismatch_data]
              + chan_a[40:])
    case.phase()
    case.send(data_a1[:40] + [mismatch_channel] + data_a1[40:64])
    case.send(data_a2[:48])
    case.phase()
    case.send(data_a1[:64])
    case.phase()
    case.send(data_a2[:64])
    case.phase()
    case.send(data_a1[:256])
    case.phase()
    case.send(chan_b[:512])

    # Symbols restarted on consecutive cycles behind a short symbol, at
    # every gap up to four idle cycles and both pairs last served, and at
    # gaps around the end of the partition's grid after its last vector.
    # The argument holds the gap (bits 15 to 8) and the prefix length.
    case.phase()
    case.send(chan_a)
    case.phase()
    patterns = [(1, g) for g in range(5)] + [(2, g) for g in range(5)] + [(11, 2)]
    patterns += [(1, g) for g in range(28, 34)]
    for prefix, gap in patterns:
        case.send(data_a1[:prefix] + data_a1[:1] + data_a1[:1] + data_a1[:6])
        case.phase((gap << 8) | prefix)

    # Requests that meet: back-pressure across both pass changes, a data
    # beat inside a pass that rewrites the records, and two self-tests in
    # one channel pass
    case = new("overlaps")
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:256])
    case.phase()
    stray = stream.InBeat(stream.KIND_DATA, 0, data_b1[3].data)
    case.send(chan_a[:600] + [stray] + chan_a[600:1200])
    case.phase()
    case.self_test()
    case.send(chan_a[1200:2800])
    case.phase()
    case.self_test()
    case.send(chan_a[2800:])
    case.phase()
    case.send(data_a1[:32])

    # Two full passes back to back, then two passes restarted by a first
    # beat at full rate, one after a whole matrix and one after a half 0,
    # each pass behind a pass followed by data on its records, then passes
    # behind passes whose input paused or held a discarded beat
    case = new("pass_after_pass")
    case.send(chan_a)
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:64])
    case.phase()
    case.send(chan_a[:1002])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[64:128])
    case.phase()
    case.send(chan_a[:1001])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[128:192])

    # Full-rate passes behind passes that made matrices wait in their
    # partitions: a pause of one cycle before a half 0, a discarded data beat
    # before a half 0, and a pause of three cycles before a half 1. The
    # argument of a phase is the pause in cycles behind its last beat.
    case.phase()
    case.send(chan_a[:3424])
    case.phase(1)
    case.send(chan_a[3424:])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(chan_a[:2000] + [mismatch_data] + chan_a[2000:])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(chan_a[:3425])
    case.phase(3)
    case.send(chan_a[3425:])
    case.phase()
    case.send(chan_b)

    # Full-rate passes behind passes whose input paused more than once close
    # together: twice (1 cycle before beat 3,681, 2 cycles before beat
    # 3,686), then four times (CLOSE_PAUSES) with a second full-rate pass
    # behind the first
    case.phase()
    send_with_pauses(case, chan_a, [(3681, 1), (3686, 2)])
    case.phase()
    case.send(chan_b)
    case.phase()
    send_with_pauses(case, chan_a, CLOSE_PAUSES)
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(chan_a)

    # Data behind a pass with an odd rotation: from idle, a pass cut after
    # its first matrix (partition 0) and restarted at full rate, which
    # starts in partition 1, then a symbol on its records. Its even data
    # beats go to partitions 1 and 2, and its odd ones to 3 and 0.
    case.phase()
    case.send(chan_a[:2])
    case.phase()
    case.send(chan_b)
    case.phase()
    case.send(data_b1[:64])

    if probe:
        add_probe_cases(new, chan_a, chan_b, *probe)

    for case in cases:
        case.finish()
    return tables, cases


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

HEADER = "// Generated by tests/gen_cases.py from the models; do not edit\n"


def write_tables(out, tables):
    if len(tables.beats) > BEAT_TABLE_MAX or len(tables.expects) > EXPECT_TABLE_MAX:
        raise ValueError("beat tables larger than the testbench holds")
    beats = sorted(tables.beats.items(), key=lambda item: item[1])
    with open(out / "beats.hex", "w") as handle:
        handle.write(HEADER)
        for (first, kind, data), _ in beats:
            handle.write(f"{(first << 257) | (kind << 256) | data:065x}\n")
    expects = sorted(tables.expects.items(), key=lambda item: item[1])
    with open(out / "expect.hex", "w") as handle:
        handle.write(HEADER)
        for (side, data), _ in expects:
            handle.write(f"{(side << 256) | data:070x}\n")


def write_case(out, case):
    with open(out / f"{case.name}.hex", "w") as handle:
        handle.write(HEADER)
        for op in case.ops:
            handle.write("".join(f"{field:08x}" for field in op) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "bench"))
    parser.add_argument("--arith", default="model.qrd_arith",
                        help="module with channel() and rotate()")
    parser.add_argument("--probe", nargs=2, type=int, metavar=("FILES", "SEED"),
                        help="add the pause probe's cases (not for the bench folder)")
    args = parser.parse_args()

    arith = CachedArith(importlib.import_module(args.arith))
    tables, cases = build_cases(arith, args.probe)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_tables(out, tables)
    for case in cases:
        write_case(out, case)
    print(f"{len(tables.beats)} input beats, {len(tables.expects)} output beats, "
          f"{len(cases)} runs in {out}")


if __name__ == "__main__":
    main()
