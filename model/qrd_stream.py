# =============================================================================
# qrd_stream.py
# Stream order model of the input and output beats
# =============================================================================

from collections import namedtuple

TONES = 2048
PASS_BEATS = 2 * TONES
SYMBOL_BEATS = TONES // 2

KIND_CHANNEL = 0
KIND_DATA = 1

SIDE_KIND_BIT = 11
SIDE_ORDER_LSB = 12
SIDE_FIRST_BIT = 17

InBeat = namedtuple("InBeat", "kind first data")
OutBeat = namedtuple("OutBeat", "side data")


# -----------------------------------------------------------------------------
# Beat packing
# -----------------------------------------------------------------------------

def to_unsigned(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits=16):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def pack_samples(samples):
    word = 0
    for s, (re, im) in enumerate(samples):
        word |= to_unsigned(re) << (32 * s)
        word |= to_unsigned(im) << (32 * s + 16)
    return word


def unpack_samples(word):
    samples = []
    for s in range(8):
        re = to_signed(word >> (32 * s))
        im = to_signed(word >> (32 * s + 16))
        samples.append((re, im))
    return samples


def pack_values(values):
    word = 0
    for v, value in enumerate(values):
        word |= to_unsigned(value) << (16 * v)
    return word


def unpack_values(word):
    return [to_signed(word >> (16 * v)) for v in range(16)]


def sideband(tone, kind, order=0, first=False):
    side = tone & 0x7FF
    side |= kind << SIDE_KIND_BIT
    side |= (order & 0x1F) << SIDE_ORDER_LSB
    side |= int(first) << SIDE_FIRST_BIT
    return side


def side_fields(side):
    return {
        "tone": side & 0x7FF,
        "kind": (side >> SIDE_KIND_BIT) & 1,
        "order": (side >> SIDE_ORDER_LSB) & 0x1F,
        "first": (side >> SIDE_FIRST_BIT) & 1,
        "spare": side >> 18,
    }


# -----------------------------------------------------------------------------
# Input beats
# -----------------------------------------------------------------------------

def matrix_beats(H):
    halves = []
    for half in range(2):
        samples = []
        for c in range(2):
            for r in range(4):
                samples.append(H[r][2 * half + c])
        halves.append(pack_samples(samples))
    return halves


def channel_beats(matrices, first=True):
    beats = []
    for tone, H in enumerate(matrices):
        for half, data in enumerate(matrix_beats(H)):
            is_first = first and tone == 0 and half == 0
            beats.append(InBeat(KIND_CHANNEL, int(is_first), data))
    return beats


def data_beats(vectors, first=True):
    if len(vectors) % 2:
        raise ValueError("a data beat holds two tones")
    beats = []
    for m in range(len(vectors) // 2):
        samples = list(vectors[2 * m]) + list(vectors[2 * m + 1])
        is_first = first and m == 0
        beats.append(InBeat(KIND_DATA, int(is_first), pack_samples(samples)))
    return beats


def beat_matrix(low, high):
    lower = unpack_samples(low)
    upper = unpack_samples(high)
    H = [[None] * 4 for _ in range(4)]
    for c in range(2):
        for r in range(4):
            H[r][c] = lower[4 * c + r]
            H[r][c + 2] = upper[4 * c + r]
    return H


# -----------------------------------------------------------------------------
# Stream model
# -----------------------------------------------------------------------------

class StreamModel:
    """Beats accepted at in_ turned into the beats expected at out_."""

    def __init__(self, arith):
        self.arith = arith
        self.records = {}
        self.reset()

    def reset(self):
        self.synced = False
        self.channel_set = False
        self.whole = False
        self.kind = None
        self.count = 0
        self.low_half = None

    def self_test_end(self):
        # The march overwrites every record, so the stored pass is gone, and
        # a pass that was cut by the test goes on but can no longer set the
        # channel set.
        self.channel_set = False
        self.whole = False
        self.records = {}

    def accept(self, beat):
        if beat.first:
            self.synced = True
            self.kind = beat.kind
            self.count = 0
            self.low_half = None
            if beat.kind == KIND_CHANNEL:
                self.channel_set = False
                self.whole = True
        if not self.synced or beat.kind != self.kind:
            return []
        if beat.kind == KIND_CHANNEL:
            return self._channel(beat)
        return self._data(beat)

    def _channel(self, beat):
        # Beats after the end of a pass without a first flag are discarded
        if self.count >= PASS_BEATS:
            return []
        tone, half = divmod(self.count, 2)
        self.count += 1
        if half == 0:
            self.low_half = beat.data
            return []
        H = beat_matrix(self.low_half, beat.data)
        values, order, record = self.arith.channel(H)
        self.records[tone] = record
        if self.count == PASS_BEATS and self.whole:
            self.channel_set = True
        side = sideband(tone, KIND_CHANNEL, order, tone == 0)
        return [OutBeat(side, pack_values(values))]

    def _data(self, beat):
        if self.count >= SYMBOL_BEATS:
            return []
        m = self.count
        self.count += 1
        if not self.channel_set:
            return []
        samples = unpack_samples(beat.data)
        z = []
        for c in range(2):
            y = samples[4 * c:4 * c + 4]
            z.extend(self.arith.rotate(self.records[2 * m + c], y))
        side = sideband(2 * m, KIND_DATA, 0, m == 0)
        return [OutBeat(side, pack_samples(z))]


def expected(beats, arith, model=None):
    """Expected output beats, each with the position of the beat that made it."""
    model = model or StreamModel(arith)
    result = []
    for position, beat in enumerate(beats):
        for out in model.accept(beat):
            result.append((position, out))
    return result
