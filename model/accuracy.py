# =============================================================================
# accuracy.py
# Model accuracy against double precision
# =============================================================================

import argparse
import math

import numpy as np

from model import qrd_arith

FULL_SCALE = 32768.0


# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------

def to_complex(H):
    return np.array([[complex(*H[r][c]) for c in range(4)] for r in range(4)]) / FULL_SCALE


def reference_qr(Hp):
    """QR of the permuted matrix with a real non-negative diagonal."""
    Q, R = np.linalg.qr(Hp)
    for k in range(4):
        phase = R[k, k] / abs(R[k, k]) if abs(R[k, k]) > 0 else 1.0
        R[k, :] *= np.conj(phase)
        Q[:, k] *= phase
    return Q, R


def model_matrix(values):
    return np.array(qrd_arith.values_to_matrix(values))


def model_vector(z):
    return np.array([complex(*v) for v in z]) * 2.0 ** -13


# -----------------------------------------------------------------------------
# Random channels
# -----------------------------------------------------------------------------

def quantize(values):
    parts = np.stack([values.real, values.imag], axis=-1) * FULL_SCALE
    parts = np.round(parts)
    if np.any(parts > 32767) or np.any(parts < -32768):
        raise ValueError("input clipped")
    return parts.astype(int)


def random_tone(rng, sigma=0.25, snr_db=30.0):
    H = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) * sigma / math.sqrt(2)
    x = (rng.choice([-1.0, 1.0], 4) + 1j * rng.choice([-1.0, 1.0], 4)) / math.sqrt(2)
    noise_sigma = sigma * 2 * 10 ** (-snr_db / 20)
    noise = (rng.standard_normal(4) + 1j * rng.standard_normal(4)) * noise_sigma / math.sqrt(2)
    y = 0.5 * (H @ x + noise)
    Hq = quantize(H)
    yq = quantize(y)
    H_int = [[(int(Hq[r, c, 0]), int(Hq[r, c, 1])) for c in range(4)] for r in range(4)]
    y_int = [(int(yq[r, 0]), int(yq[r, 1])) for r in range(4)]
    return H_int, y_int


# -----------------------------------------------------------------------------
# Signal-to-error ratio of one pass
# -----------------------------------------------------------------------------

def run_pass(seed, tones):
    rng = np.random.default_rng(seed)
    signal_r = error_r = signal_z = error_z = 0.0
    for _ in range(tones):
        H, y = random_tone(rng)
        values, _, record = qrd_arith.channel(H)
        _, perm, _, _ = qrd_arith.norm_sort(H)
        Hp = to_complex(H)[:, perm]
        Q, R = reference_qr(Hp)
        yc = np.array([complex(*v) for v in y]) / FULL_SCALE
        z_ref = Q.conj().T @ yc
        R_model = model_matrix(values)
        z_model = model_vector(qrd_arith.rotate(record, y))
        upper = np.triu_indices(4)
        signal_r += np.sum(np.abs(R[upper]) ** 2)
        error_r += np.sum(np.abs(R[upper] - R_model[upper]) ** 2)
        signal_z += np.sum(np.abs(z_ref) ** 2)
        error_z += np.sum(np.abs(z_ref - z_model) ** 2)
    return {"signal_r": signal_r, "error_r": error_r, "signal_z": signal_z, "error_z": error_z}


def ratio_db(signal, error):
    return 10 * math.log10(signal / error) if error > 0 else math.inf


def study(passes=20, tones=2048, first_seed=1000):
    results = [run_pass(first_seed + p, tones) for p in range(passes)]
    per_pass = [(ratio_db(r["signal_r"], r["error_r"]), ratio_db(r["signal_z"], r["error_z"]))
                for r in results]
    total = {key: sum(r[key] for r in results) for key in results[0]}
    aggregate = (ratio_db(total["signal_r"], total["error_r"]),
                 ratio_db(total["signal_z"], total["error_z"]))
    return aggregate, per_pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--passes", type=int, default=20)
    parser.add_argument("--tones", type=int, default=2048)
    parser.add_argument("--seed", type=int, default=1000)
    args = parser.parse_args()
    aggregate, per_pass = study(args.passes, args.tones, args.seed)
    for i, (r_db, z_db) in enumerate(per_pass):
        print(f"pass {i:2d}  R {r_db:6.2f} dB  z {z_db:6.2f} dB")
    print(f"aggregate  R {aggregate[0]:6.2f} dB  z {aggregate[1]:6.2f} dB")
    print(f"worst pass R {min(p[0] for p in per_pass):6.2f} dB  z {min(p[1] for p in per_pass):6.2f} dB")


if __name__ == "__main__":
    main()
