# =============================================================================
# test_stream.py
# Tests of the stream-order model
# =============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import qrd_stream as stream  # noqa: E402


class TaggedArith:
    """Arithmetic stand-in whose results name the tone they came from."""

    def channel(self, H):
        tag = H[0][0][0]
        values = [tag] + [0] * 15
        return values, tag % 24, tag

    def rotate(self, record, y):
        return [(record, y[0][0])] * 4


def matrices(count, offset=0):
    return [[[(offset + t, 0)] * 4 for _ in range(4)] for t in range(count)]


def vectors(count, value=7):
    return [[(value, 0)] * 4 for _ in range(count)]


def outputs(beats, model=None):
    return [out for _, out in stream.expected(beats, TaggedArith(), model)]


def tones(result):
    return [stream.side_fields(out.side)["tone"] for out in result]


FULL_PASS = stream.channel_beats(matrices(stream.TONES))


# -----------------------------------------------------------------------------
# Beat layout
# -----------------------------------------------------------------------------

def test_sample_packing_round_trip():
    samples = [(-32768, 32767), (1, -1), (0, 0), (-2, 3), (100, -100), (5, 6), (7, 8), (9, 10)]
    word = stream.pack_samples(samples)
    assert word & 0xFFFF == 0x8000
    assert (word >> 16) & 0xFFFF == 0x7FFF
    assert stream.unpack_samples(word) == samples


def test_matrix_halves_hold_two_columns_each():
    H = [[(10 * r + c, -(10 * r + c)) for c in range(4)] for r in range(4)]
    low, high = stream.matrix_beats(H)
    assert stream.unpack_samples(low)[4 * 1 + 2] == H[2][1]
    assert stream.unpack_samples(high)[4 * 0 + 3] == H[3][2]
    assert stream.beat_matrix(low, high) == H


def test_data_beat_holds_two_tones():
    ys = [[(t * 10 + r, 0) for r in range(4)] for t in range(4)]
    beats = stream.data_beats(ys)
    assert len(beats) == 2
    assert beats[0].first == 1 and beats[1].first == 0
    assert stream.unpack_samples(beats[1].data)[4 + 2] == ys[3][2]


def test_sideband_fields():
    side = stream.sideband(2047, stream.KIND_CHANNEL, 23, True)
    assert side == 2047 | (23 << 12) | (1 << 17)
    fields = stream.side_fields(stream.sideband(6, stream.KIND_DATA))
    assert fields == {"tone": 6, "kind": 1, "order": 0, "first": 0, "spare": 0}


def test_values_out_of_range_are_refused():
    with pytest.raises(ValueError):
        stream.pack_values([32768] + [0] * 15)


# -----------------------------------------------------------------------------
# Passes and symbols
# -----------------------------------------------------------------------------

def test_full_pass_gives_r_in_tone_order():
    result = outputs(FULL_PASS)
    assert tones(result) == list(range(stream.TONES))
    fields = [stream.side_fields(out.side) for out in result]
    assert [f["first"] for f in fields] == [1] + [0] * (stream.TONES - 1)
    assert all(f["kind"] == 0 for f in fields)
    assert fields[30]["order"] == 30 % 24
    assert stream.unpack_values(result[5].data)[0] == 5


def test_data_after_full_pass_uses_its_records():
    result = outputs(FULL_PASS + stream.data_beats(vectors(8)))
    vector_beats = result[stream.TONES:]
    assert tones(vector_beats) == [0, 2, 4, 6]
    z = stream.unpack_samples(vector_beats[1].data)
    assert z[0] == (2, 7) and z[4] == (3, 7)
    assert stream.side_fields(vector_beats[0].side)["first"] == 1


def test_data_before_any_pass_is_discarded():
    assert outputs(stream.data_beats(vectors(8))) == []


def test_data_after_short_pass_is_discarded():
    beats = stream.channel_beats(matrices(100)) + stream.data_beats(vectors(8))
    assert tones(outputs(beats)) == list(range(100))


def test_new_first_beat_restarts_the_pass():
    short = stream.channel_beats(matrices(10, offset=500))[:9]
    result = outputs(short + FULL_PASS + stream.data_beats(vectors(4)))
    assert tones(result)[:5] == [0, 1, 2, 3, 0]
    assert len(result) == 4 + stream.TONES + 2


def test_kind_mismatch_is_discarded_without_moving_the_count():
    beats = list(FULL_PASS)
    stray = stream.InBeat(stream.KIND_DATA, 0, beats[3].data)
    beats.insert(3, stray)
    result = outputs(beats + stream.data_beats(vectors(4)))
    assert tones(result)[:3] == [0, 1, 2]
    assert len(result) == stream.TONES + 2


def test_symbol_restart_counts_from_tone_zero():
    data = stream.data_beats(vectors(8))[:3] + stream.data_beats(vectors(4, value=9))
    result = outputs(FULL_PASS + data)[stream.TONES:]
    assert tones(result) == [0, 2, 4, 0, 2]


def test_beyond_end_of_pass_is_discarded():
    extra = stream.InBeat(stream.KIND_CHANNEL, 0, FULL_PASS[1].data)
    assert outputs(FULL_PASS + [extra]) == outputs(FULL_PASS)


# -----------------------------------------------------------------------------
# Resets and self-test
# -----------------------------------------------------------------------------

def test_reset_discards_until_first_beat():
    model = stream.StreamModel(TaggedArith())
    outputs(FULL_PASS, model)
    model.reset()
    continuation = stream.data_beats(vectors(8))[1:]
    assert outputs(continuation, model) == []
    assert outputs(stream.data_beats(vectors(8)), model) == []
    result = outputs(FULL_PASS + stream.data_beats(vectors(2)), model)
    assert len(result) == stream.TONES + 1


def test_reset_mid_pass_drops_the_half_matrix():
    model = stream.StreamModel(TaggedArith())
    assert len(outputs(FULL_PASS[:7], model)) == 3
    model.reset()
    assert outputs(FULL_PASS[7:20], model) == []


def test_self_test_clears_the_channel_set():
    model = stream.StreamModel(TaggedArith())
    outputs(FULL_PASS, model)
    model.self_test_end()
    assert outputs(stream.data_beats(vectors(8)), model) == []
    assert len(outputs(FULL_PASS + stream.data_beats(vectors(2)), model)) == stream.TONES + 1


def test_self_test_in_mid_pass_keeps_the_channel_set_clear():
    model = stream.StreamModel(TaggedArith())
    outputs(FULL_PASS, model)
    assert len(outputs(FULL_PASS[:600], model)) == 300
    model.self_test_end()
    assert len(outputs(FULL_PASS[600:], model)) == stream.TONES - 300
    assert outputs(stream.data_beats(vectors(8)), model) == []
    assert len(outputs(FULL_PASS + stream.data_beats(vectors(2)), model)) == stream.TONES + 1


def test_sources_point_at_the_producing_beat():
    result = stream.expected(FULL_PASS[:6] + stream.data_beats(vectors(2)), TaggedArith())
    assert [position for position, _ in result] == [1, 3, 5]


@pytest.mark.xfail(strict=True, reason="a deliberately wrong expectation must fail")
def test_wrong_expectation_fails():
    # Data after a pass of 100 tones must be discarded, so this cannot hold.
    beats = stream.channel_beats(matrices(100)) + stream.data_beats(vectors(8))
    assert len(outputs(beats)) == 104
