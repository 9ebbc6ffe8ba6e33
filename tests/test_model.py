# =============================================================================
# test_model.py
# Accuracy and defined results of the arithmetic model
# =============================================================================

import math
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from model import accuracy, qrd_arith  # noqa: E402

TEST_TONES = 256
FULL = 32767


def as_matrix(columns):
    """columns[c][r] = (re, im) to H[r][c]."""
    return [[tuple(columns[c][r]) for c in range(4)] for r in range(4)]


def gram_error_db(H, values, order_code):
    _, perm, code, _ = qrd_arith.norm_sort(H)
    assert code == order_code
    Hp = accuracy.to_complex(H)[:, perm]
    R = accuracy.model_matrix(values)
    gram = Hp.conj().T @ Hp
    error = np.sum(np.abs(R.conj().T @ R - gram) ** 2)
    signal = np.sum(np.abs(gram) ** 2)
    return accuracy.ratio_db(signal, error)


def norm_error_db(H, y):
    _, _, record = qrd_arith.channel(H)
    z = accuracy.model_vector(qrd_arith.rotate(record, y))
    yc = np.array([complex(*v) for v in y]) / accuracy.FULL_SCALE
    return abs(np.linalg.norm(z) - np.linalg.norm(yc)) / np.linalg.norm(yc)


# -----------------------------------------------------------------------------
# Accuracy against double precision
# -----------------------------------------------------------------------------

def test_accuracy_twenty_passes():
    aggregate, per_pass = accuracy.study(passes=20, tones=TEST_TONES, first_seed=1000)
    assert aggregate[0] >= 45.0
    assert aggregate[1] >= 45.0
    assert min(p[0] for p in per_pass) >= 40.0
    assert min(p[1] for p in per_pass) >= 40.0


# -----------------------------------------------------------------------------
# Formats and helpers
# -----------------------------------------------------------------------------

def test_order_code():
    assert qrd_arith.order_code([0, 1, 2, 3]) == 0
    assert qrd_arith.order_code([3, 2, 1, 0]) == 23
    assert qrd_arith.order_code([1, 0, 2, 3]) == 6


def test_sort_is_stable():
    col = [(100, 0), (0, 0), (0, 0), (0, 0)]
    H = as_matrix([col, col, [(0, 0)] * 4, col])
    _, perm, code, _ = qrd_arith.norm_sort(H)
    assert perm == [2, 0, 1, 3]
    assert code == 12


def test_lane_op():
    assert qrd_arith.lane_op((10, -3), (1 << 14, 0), (5, 7)) == (15, 4)
    assert qrd_arith.lane_op((0, 0), (1 << 13, 0), (1, -1)) == (1, 0)
    top = (1 << 21) - 1
    assert qrd_arith.lane_op((top, -top - 1), (1 << 17, 0), (top, -top)) == (top, -top - 1)


def test_reciprocal_and_root_accuracy():
    for mant in range(1 << 15, 1 << 16, 7):
        assert abs(qrd_arith.recip16(mant) - 2.0 ** 31 / mant) <= 2.0 ** 31 / mant * 2 ** -14
    for mant in range(1 << 15, 1 << 17, 7):
        exact = 2.0 ** 16 / math.sqrt(mant / 2.0 ** 15)
        assert abs(qrd_arith.rsqrt16(mant) - exact) <= exact * 2 ** -14


def test_root_and_reciprocal_stay_normalized():
    assert min(qrd_arith.rsqrt16(m) for m in range(1 << 15, 1 << 17)) >= 1 << 15
    assert min(qrd_arith.recip16(m) for m in range(1 << 15, 1 << 16)) >= 1 << 15


def test_record_fields_round_trip():
    rng = np.random.default_rng(3)
    H, _ = accuracy.random_tone(rng)
    trace = qrd_arith.channel_trace(H)
    record = trace["record"]
    assert record < 1 << qrd_arith.RECORD_W
    assert qrd_arith.REC_SPARE_LSB + 2 == qrd_arith.RECORD_W
    assert qrd_arith.record_order(record) == trace["order"]
    k, _, _, result = trace["boundary"][1]
    fields = qrd_arith.record_rotation(record, 3)
    assert fields["mu_re"] == result["mu_re"][0]
    assert fields["mu_exp"] == result["mu_exp"]
    assert qrd_arith.record_g(record, 2)[:2] == trace["row_scale"][2][3][:2]


# -----------------------------------------------------------------------------
# Defined results
# -----------------------------------------------------------------------------

def test_zero_column_keeps_other_rows():
    zero = [(0, 0)] * 4
    half = round(0.5 * 32768)
    six = round(0.6 * 32768)
    seven = round(0.7 * 32768)
    c1 = [(half, 0), (0, 0), (0, 0), (0, 0)]
    c2 = [(0, 0), (six, 0), (0, 0), (0, 0)]
    c3 = [(0, 0), (0, 0), (seven, 0), (0, 0)]
    H = as_matrix([zero, c1, c2, c3])
    values, code, _ = qrd_arith.channel(H)
    assert code == 0
    assert values == [0, 0, 0, 0, 4096, 0, 0, 0, 0, 0, 4915, 0, 0, 0, 5735, 0]
    assert gram_error_db(H, values, code) > 60.0


def test_all_zero_matrix():
    H = as_matrix([[(0, 0)] * 4] * 4)
    values, code, record = qrd_arith.channel(H)
    assert values == [0] * 16
    assert code == 0
    y = [(1000, -2000), (3000, 0), (-4000, 5), (7, 8)]
    z = qrd_arith.rotate(record, y)
    assert z == [(250, -500), (750, 0), (-1000, 1), (2, 2)]


def test_one_lsb_columns():
    H = as_matrix([[(1, 0), (0, 1), (-1, 0), (0, -1)],
                   [(0, 1), (1, 0), (0, 0), (0, 0)],
                   [(0, 0), (0, 0), (1, 1), (0, 0)],
                   [(1, 0), (1, 0), (1, 0), (1, 0)]])
    values, code, record = qrd_arith.channel(H)
    assert all(abs(v) <= 1 for v in values)
    y = [(400, 0), (0, -400), (400, 400), (-400, 0)]
    assert norm_error_db(H, y) < 0.01


def test_one_lsb_column_beside_full_scale():
    rng = np.random.default_rng(11)
    columns = [[(1, 0), (0, -1), (1, 1), (0, 0)]]
    for _ in range(3):
        columns.append([tuple(int(v) for v in rng.integers(-20000, 20000, 2)) for _ in range(4)])
    H = as_matrix(columns)
    values, code, record = qrd_arith.channel(H)
    assert gram_error_db(H, values, code) > 45.0
    y = [tuple(int(v) for v in rng.integers(-15000, 15000, 2)) for _ in range(4)]
    assert norm_error_db(H, y) < 0.01


def test_full_scale_orthogonal_columns():
    signs = [[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]]
    columns = [[(FULL * s, FULL * s) for s in col] for col in signs]
    H = as_matrix(columns)
    values, code, record = qrd_arith.channel(H)
    diag = round(math.sqrt(8) * FULL / 4)
    assert all(abs(v - diag) <= 8 for v in values[:4])
    assert all(abs(v) <= 16 for v in values[4:])
    y = [(FULL, FULL), (FULL, -FULL), (-FULL, FULL), (-FULL, -FULL)]
    z = accuracy.model_vector(qrd_arith.rotate(record, y))
    _, perm, _, _ = qrd_arith.norm_sort(H)
    Q, _ = accuracy.reference_qr(accuracy.to_complex(H)[:, perm])
    z_ref = Q.conj().T @ (np.array([complex(*v) for v in y]) / accuracy.FULL_SCALE)
    assert np.max(np.abs(z - z_ref)) < 16 * 2.0 ** -13


def test_full_scale_equal_columns():
    col = [(-32768, -32768)] * 4
    H = as_matrix([col, col, col, col])
    values, code, record = qrd_arith.channel(H)
    assert abs(values[0] - round(math.sqrt(8) * 32768 / 4)) <= 1
    assert all(abs(v) <= 1 for v in values[1:4])
    assert gram_error_db(H, values, code) > 60.0


@pytest.mark.parametrize("seed", range(6))
def test_dependent_columns(seed):
    rng = np.random.default_rng(100 + seed)
    base = rng.integers(-8000, 8000, (4, 2, 2))
    columns = [[tuple(int(v) for v in base[r, 0]) for r in range(4)],
               [tuple(int(v) for v in base[r, 1]) for r in range(4)]]
    columns.append([(a[0] + b[0], a[1] + b[1]) for a, b in zip(columns[0], columns[1])])
    columns.append([(-a[1], a[0]) for a in columns[0]])
    order = rng.permutation(4)
    H = as_matrix([columns[i] for i in order])
    values, code, record = qrd_arith.channel(H)
    assert gram_error_db(H, values, code) > 45.0

    # y in the column space: z must equal R P^T x
    x = [(1, 0), (0, -1), (1, 1), (0, 0)]
    Hc = np.array([[complex(*H[r][c]) for c in range(4)] for r in range(4)])
    xc = np.array([complex(*v) for v in x])
    yc = Hc @ xc
    y = [(int(v.real), int(v.imag)) for v in yc]
    z = accuracy.model_vector(qrd_arith.rotate(record, y))
    _, perm, _, _ = qrd_arith.norm_sort(H)
    expected = accuracy.model_matrix(values) @ xc[perm]
    error = np.sum(np.abs(z - expected) ** 2)
    assert accuracy.ratio_db(np.sum(np.abs(expected) ** 2), error) > 45.0
