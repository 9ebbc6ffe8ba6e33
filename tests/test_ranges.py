# =============================================================================
# test_ranges.py
# Value ranges of the rotation datapath on the model
# =============================================================================

import math
import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.dirname(__file__))

import gen_cases  # noqa: E402
from model import qrd_arith  # noqa: E402

# Least leading-one count of a lane part entering boundary units 1 to 3, as
# found; the bounds alone allow one less in unit 1 and in unit 3
LEAST_COUNT = {1: 4, 2: 3, 3: 3}

# Rounding of the model's bit-exact arithmetic stays well inside these. A
# weight lands exactly on its bound where a row's energy equals the prefix
# before it, and is then rounded down by a few parts in 10^5.
ENERGY_MARGIN = 1.01
WEIGHT_MARGIN = 0.999
KAPPA_MU_LIMIT = 1.01
SHARED_KAPPA_LIMIT = 16.0
G_LIMIT = 16.0


def weight_value(weight):
    return math.ldexp(weight[0], weight[1])


def matrices():
    rng = random.Random(29)
    found = [gen_cases.stress_matrix(rng) for _ in range(200)]
    found += [gen_cases.rayleigh_matrix(rng) for _ in range(100)]
    found += [H for H, _ in gen_cases.extreme_matrices(rng)]
    for figure in (("lane", 1), ("lane", 2), ("lane", 3), ("kappa", 5), ("g", 0)):
        found.append(gen_cases.climb(rng, figure))
    return found


@pytest.fixture(scope="module")
def traces():
    result = []
    for H in matrices():
        _, _, _, ordered = qrd_arith.norm_sort(H)
        result.append((ordered, qrd_arith.channel_trace(H)))
    return result


def test_weighted_energy_kept(traces):
    for ordered, trace in traces:
        for k, column, weights, _ in trace["boundary"]:
            energy = sum(ordered[4 * k + r][0] ** 2 + ordered[4 * k + r][1] ** 2 for r in range(4))
            left = sum(weight_value(w) * (v[0] ** 2 + v[1] ** 2)
                       for v, w in zip(column[k:], weights[k:]))
            assert left <= energy * ENERGY_MARGIN + 1


def test_weights_at_least_halved_per_column(traces):
    for _, trace in traces:
        for k, _, weights, _ in trace["boundary"]:
            assert all(weight_value(w) > WEIGHT_MARGIN * 2.0 ** -k for w in weights[k:])


def test_lane_counts_within_bound(traces):
    for _, trace in traces:
        for k, column, _, _ in trace["boundary"][1:]:
            for value in column[k:]:
                _, count = qrd_arith.norm_complex(value)
                assert count >= LEAST_COUNT[k], (k, value)


def test_coef2_shift_never_zero(traces):
    for _, trace in traces:
        for rotation, ((mu_re, mu_im, mu_exp, kappa_mant, kappa_exp), _, _) in enumerate(trace["coef"]):
            mu_square = (mu_re ** 2 + mu_im ** 2) * 2.0 ** (-2 * (mu_exp + qrd_arith.MU_SHIFT_MIN))
            kappa = kappa_mant * 2.0 ** -(kappa_exp + 2)
            assert kappa * mu_square < KAPPA_MU_LIMIT
            if rotation < 5:
                assert kappa < SHARED_KAPPA_LIMIT
            if kappa_mant:
                assert mu_exp + kappa_exp > 0


def test_g_shift_above_least(traces):
    for _, trace in traces:
        for _, energy, _, (g_re, g_im, g_exp, _) in trace["row_scale"]:
            gain = math.hypot(g_re, g_im) * 2.0 ** -(g_exp + qrd_arith.G_SHIFT_MIN)
            assert gain < G_LIMIT
            if energy[0]:
                assert g_exp > 0
