#!/usr/bin/env python3
"""Math stage accuracy against sigma2 / sigma1."""

import argparse
import math
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "unit", "angle"))

import cbf_ingest  # noqa: E402
import cbf_math  # noqa: E402
from test_model import float_angles  # noqa: E402

# Half a step of the finest psi codebook (MU, 7 bits) is pi / 512 rad
HALF_STEP = math.pi / 512

# Worst errors allowed at every ratio, in rad: column direction and psi
BOUND = 1.0e-3
PSI_BOUND = 1.5e-3

RATIOS = [("1", 1.0), ("2^-2", 2.0 ** -2), ("2^-4", 2.0 ** -4), ("2^-6", 2.0 ** -6),
          ("2^-8", 2.0 ** -8), ("2^-10", 2.0 ** -10), ("2^-12", 2.0 ** -12),
          ("zero column", 0.0)]
SHAPES = [(2, 1), (2, 2), (4, 1), (4, 2), (8, 1), (8, 2)]


def unitary(rng, size):
    z = rng.normal(size=(size, size)) + 1j * rng.normal(size=(size, size))
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / np.abs(np.diag(r)))


def draw_tone(rng, nt, ratio):
    """Integer 2 x 8 tone with sigma2 / sigma1 = ratio before quantization."""
    left = unitary(rng, 2)
    right = unitary(rng, nt)
    sigma = np.zeros((2, nt))
    sigma[0, 0] = 1.0
    sigma[1, 1] = ratio
    hm = left @ sigma @ right.conj().T
    if ratio == 0.0:
        # A silent chain rather than a rank-one mix
        hm[1, :] = 0.0
    peak = max(np.abs(hm.real).max(), np.abs(hm.imag).max())
    hm *= rng.uniform(200.0, 2047.0) / peak
    h = [[(int(round(hm[c, k].real)), int(round(hm[c, k].imag))) if k < nt else (0, 0)
          for k in range(8)] for c in range(2)]
    return cbf_ingest.normalize(h, nt)


def phase_normalized(columns, nt):
    """Columns scaled to unit norm with a real non-negative last row."""
    out = columns.copy()
    for c in range(out.shape[1]):
        norm = np.linalg.norm(out[:, c])
        if norm == 0:
            continue
        last = out[nt - 1, c]
        phase = last / abs(last) if abs(last) > 0 else 1.0
        out[:, c] = out[:, c] / norm / phase
    return out


def angle_errors(model, reference, nt, nc):
    """Worst column angles, psi error and weighted phi error of model against reference.

    The direction angle ignores the column's phase. The phased angle keeps the
    phase set by the last row, so it also carries the phase error of a small
    last-row entry."""
    column = 0.0
    phased = 0.0
    for c in range(nc):
        overlap = abs(np.vdot(model[:, c], reference[:, c]))
        column = max(column, math.acos(min(1.0, overlap)))
        distance = np.linalg.norm(model[:, c] - reference[:, c])
        phased = max(phased, 2 * math.asin(min(1.0, distance / 2)))
    phi_m, psi_m, size_m = float_angles(model)
    phi_r, psi_r, _ = float_angles(reference)
    psi = max((abs(psi_m[key] - psi_r[key]) for key in psi_m), default=0.0)
    phi = 0.0
    for key in phi_m:
        difference = abs(phi_m[key] - phi_r[key]) % (2 * math.pi)
        difference = min(difference, 2 * math.pi - difference)
        phi = max(phi, difference * size_m[key])
    return column, phased, psi, phi


def subspace_angle(model, reference):
    """Largest principal angle between two column spaces."""
    qm, _ = np.linalg.qr(model)
    qr, _ = np.linalg.qr(reference)
    values = np.linalg.svd(qm.conj().T @ qr, compute_uv=False)
    return math.acos(min(1.0, values.min()))


def run_ratio(rng, label, ratio, count):
    worst = dict(column=0.0, phased=0.0, psi=0.0, phi=0.0, subspace=0.0, lambda2=0.0,
                 small=0.0)
    actual = []
    for _ in range(count):
        nt, nc = SHAPES[rng.integers(len(SHAPES))]
        _, h = draw_tone(rng, nt, ratio)
        result = cbf_math.lane_math(h, 0, dict(nt=nt, nc=nc))
        hm = np.array([[complex(*h[c][k]) for k in range(nt)] for c in range(2)])
        _, sigma, vh = np.linalg.svd(hm)
        reference = phase_normalized(vh.conj().T[:, :2], nt)
        model = np.array([[complex(*result["v"][k][c]) for c in range(2)] for k in range(nt)])
        if sigma[1] > 0:
            actual.append(sigma[1] / sigma[0])
            lam2 = sigma[1] ** 2
            # Relative error above 1024 LSB^2, absolute error in LSB^2 below
            if lam2 >= 1024:
                worst["lambda2"] = max(worst["lambda2"], abs(result["lambda2"] - lam2) / lam2)
            else:
                worst["small"] = max(worst["small"], abs(result["lambda2"] - lam2))
        if ratio == 1.0:
            # V is not unique for equal singular values, so only the span is compared
            if nc == 2:
                worst["subspace"] = max(worst["subspace"], subspace_angle(model, reference))
            continue
        checked = nc if ratio > 0.0 or nt == 2 else 1
        model = phase_normalized(model[:, :checked], nt)
        column, phased, psi, phi = angle_errors(model, reference[:, :checked], nt, checked)
        worst["column"] = max(worst["column"], column)
        worst["phased"] = max(worst["phased"], phased)
        worst["psi"] = max(worst["psi"], psi)
        worst["phi"] = max(worst["phi"], phi)
        if nc == 2 and (ratio > 0.0 or nt == 2):
            full = phase_normalized(np.array([[complex(*result["v"][k][c]) for c in range(2)]
                                              for k in range(nt)]), nt)
            worst["subspace"] = max(worst["subspace"], subspace_angle(full, reference))
    spread = "%.2g to %.2g" % (min(actual), max(actual)) if actual else "0"
    return worst, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=1000, help="tones per ratio")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--bound", type=float, default=BOUND,
                        help="worst column direction and subspace angle in rad")
    parser.add_argument("--psi-bound", type=float, default=PSI_BOUND, help="worst psi error in rad")
    parser.add_argument("--c-bits", type=int, default=cbf_math.C_BITS,
                        help="width of the stored column c, smaller values degrade the model")
    args = parser.parse_args()
    cbf_math.C_BITS = args.c_bits
    rng = np.random.default_rng(args.seed)
    random.seed(args.seed)

    print("math stage accuracy: %d tones per ratio, seed %d, shapes %s, c width %d bits"
          % (args.count, args.seed, " ".join("%dx%d" % s for s in SHAPES), args.c_bits))
    print("errors in rad against numpy's SVD of the same integers; bounds %.2e (column, subspace) "
          "and %.2e (psi); half MU psi step %.2e" % (args.bound, args.psi_bound, HALF_STEP))
    header = "%-12s %-17s %9s %9s %9s %9s %9s %9s %9s" % (
        "sigma2/s1", "measured ratio", "column", "phased", "psi", "phi*size", "subspace",
        "lambda2", "lambda2<")
    print(header)
    failed = []
    for label, ratio in RATIOS:
        worst, spread = run_ratio(rng, label, ratio, args.count)
        print("%-12s %-17s %9.2e %9.2e %9.2e %9.2e %9.2e %9.2e %9.2f" % (
            label, spread, worst["column"], worst["phased"], worst["psi"], worst["phi"],
            worst["subspace"], worst["lambda2"], worst["small"]), flush=True)
        # The phased angle and phi of a small entry carry the phase error of a
        # small reference entry, which does not depend on the ratio, so they are
        # reported and not held to a bound
        limits = dict(column=args.bound, subspace=args.bound, psi=args.psi_bound)
        for name, limit in limits.items():
            if worst[name] > limit:
                failed.append("%s at %s: %.2e" % (name, label, worst[name]))
    if failed:
        for line in failed:
            print("  above the bound: " + line)
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
