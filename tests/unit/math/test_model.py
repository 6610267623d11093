#!/usr/bin/env python3
"""Math stage model against a floating-point SVD."""

import argparse
import os
import random
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cbf_ingest  # noqa: E402
import cbf_math  # noqa: E402

# Acceptance limits of the random run
MIN_MEDIAN = 0.99999
MIN_WORST = (0.999, 0.99)
MAX_LAMBDA_ERROR = 2e-3


def random_tone(rng, nt, scale):
    h = []
    for _ in range(2):
        chain = []
        for _ in range(8):
            i = int(round(rng.gauss(0.0, scale)))
            q = int(round(rng.gauss(0.0, scale)))
            chain.append((max(-2048, min(2047, i)), max(-2048, min(2047, q))))
        h.append(chain)
    return cbf_ingest.normalize(h, nt)


def float_svd(h, nt):
    hm = np.array([[complex(*h[c][k]) for k in range(nt)] for c in range(2)])
    _, sigma, vh = np.linalg.svd(hm)
    return vh.conj().T, sigma ** 2


def model_columns(v, nt, nc):
    cols = []
    for c in range(nc):
        col = np.array([complex(*v[k][c]) for k in range(nt)])
        cols.append(col)
    return cols


def check_guarantees(v, nt, nc, lambda1, lambda2):
    """Output guarantees of one result; returns a list of faults."""
    faults = []
    last = nt - 1
    for k in range(8):
        for c in range(2):
            re, im = v[k][c]
            if k >= nt and (re or im):
                faults.append("row %d >= nt is not zero" % k)
            if abs(re) >= 1 << 14 or abs(im) >= 1 << 14:
                faults.append("entry (%d, %d) is not below 0.5" % (k, c))
    for c in range(2):
        norm2 = sum(v[k][c][0] ** 2 + v[k][c][1] ** 2 for k in range(8))
        if norm2 > 1 << 30:
            faults.append("column %d norm above 1.0" % c)
    if nc == 1 and any(v[k][1] != (0, 0) for k in range(8)):
        faults.append("column 1 not zero for nc = 1")
    if v[last][0][1] != 0 or v[last][0][0] < 0:
        faults.append("column 0 last row not real non-negative")
    if lambda1 < lambda2 or lambda2 < 0 or lambda1 >= 1 << 32:
        faults.append("lambda order or range")
    return faults


def random_run(count, seed, corrupt):
    rng = random.Random(seed)
    overlap = {0: [], 1: []}
    lambda_error = []
    lambda2_error = []
    faults = 0
    for index in range(count):
        nt = rng.randint(2, 8)
        nc = rng.randint(1, 2)
        exp, h = random_tone(rng, nt, rng.choice([64.0, 256.0, 700.0]))
        result = cbf_math.lane_math(h, exp, dict(nt=nt, nc=nc))
        v = result["v"]
        if corrupt:
            v = [[v[k][1], v[k][0]] for k in range(8)]
        problems = check_guarantees(v, nt, nc, result["lambda1"], result["lambda2"])
        if problems:
            faults += 1
            if faults <= 5:
                print("  tone %d nt %d nc %d: %s" % (index, nt, nc, "; ".join(problems)))
        vf, lam = float_svd(h, nt)
        cols = model_columns(v, nt, nc)
        for c, col in enumerate(cols):
            norm = np.linalg.norm(col)
            value = abs(np.vdot(col / norm, vf[:, c])) if norm > 0 else 0.0
            overlap[c].append(value)
        scale = max(lam[0], 1.0)
        lambda_error.append(max(abs(result["lambda1"] - lam[0]),
                                abs(result["lambda2"] - lam[1])) / scale)
        if lam[1] > lam[0] / 100:
            lambda2_error.append(abs(result["lambda2"] - lam[1]) / lam[1])
        if (index + 1) % 500 == 0:
            print("  %d tones" % (index + 1))
    ok = faults == 0
    print("random tones: %d, guarantee faults: %d" % (count, faults))
    for c in range(2):
        values = np.array(overlap[c])
        worst = values.min()
        median = float(np.median(values))
        print("column %d: |v_model^H v_float| worst %.7f (1 - %.1e) median %.9f (1 - %.1e) over %d tones"
              % (c, worst, 1 - worst, median, 1 - median, len(values)))
        if worst < MIN_WORST[c] or median < MIN_MEDIAN:
            ok = False
    errors = np.array(lambda_error)
    print("lambda error / lambda1: worst %.2e median %.2e" % (errors.max(), np.median(errors)))
    small = np.array(lambda2_error)
    print("lambda2 error / lambda2 where lambda2 > lambda1 / 100: worst %.2e median %.2e over %d tones"
          % (small.max(), np.median(small), len(small)))
    if errors.max() > MAX_LAMBDA_ERROR:
        ok = False
    return ok


def scaled(value):
    return int(round(value * 2047))


def degenerate_tones():
    """Directed degenerate tones: (name, nt, nc, h, expectation)."""
    tones = []
    zero = [[(0, 0)] * 8, [(0, 0)] * 8]
    tones.append(("zero tone", 4, 2, zero))
    for name, a in (("a = 0.5", (0.5, 0.0)), ("a = 0.5j", (0.0, 0.5)), ("a = -0.5", (-0.5, 0.0))):
        h = [[(0, 0)] * 8, [(0, 0)] * 8]
        h[0][2] = (scaled(1.0), 0)
        h[1][0] = (scaled(a[0]), scaled(a[1]))
        tones.append(("degenerate column, " + name, 3, 2, h))
    base = [(300, -200), (-150, 700), (900, 20), (-1000, -400), (50, 60), (0, 0), (0, 0), (0, 0)]
    tones.append(("rank one, chain 1 = chain 0", 5, 2, [base, list(base)]))
    tones.append(("rank one, chain 1 = j chain 0", 5, 2, [base, [(-q, i) for i, q in base]]))
    tones.append(("rank one, chain 1 zero", 5, 2, [base, [(0, 0)] * 8]))
    tones.append(("rank one, chain 0 zero", 5, 2, [[(0, 0)] * 8, base]))
    last_zero = [[(500, 100), (200, -300), (0, 0)] + [(0, 0)] * 5,
                 [(-100, 400), (250, 250), (0, 0)] + [(0, 0)] * 5]
    tones.append(("zero last row", 3, 2, last_zero))
    tones.append(("single entry", 2, 1, [[(0, 0), (2047, 0)] + [(0, 0)] * 6, [(0, 0)] * 8]))
    equal = [[(1000, 0)] + [(0, 0)] * 7, [(0, 0), (1000, 0)] + [(0, 0)] * 6]
    tones.append(("equal singular values", 2, 2, equal))
    strong = [[(2000, 0), (1000, 0)] + [(0, 0)] * 6, [(1000, 0), (516, 0)] + [(0, 0)] * 6]
    tones.append(("strong tone, nearly rank one", 2, 2, strong))
    upper = [[(12, 12)] * 7 + [(1654, 0)], [(0, 0), (0, 300)] + [(0, 0)] * 6]
    tones.append(("small upper rows, large energy", 8, 2, upper))
    return tones


def directed_run():
    ok = True
    for name, nt, nc, h in degenerate_tones():
        exp, hn = cbf_ingest.normalize(h, nt)
        result = cbf_math.lane_math_trace(hn, nt, nc)
        v = result["v"]
        problems = check_guarantees(v, nt, nc, result["lambda1"], result["lambda2"])
        rows = " ".join("(%d,%d|%d,%d)" % (v[k][0] + v[k][1]) for k in range(nt))
        tr = result["trace"]
        print("%-34s deg %d rank1 %d l1 %d l2 %d V %s" % (
            name, tr["degenerate"], tr["rank_one"], result["lambda1"], result["lambda2"], rows))
        if problems:
            print("  fault: " + "; ".join(problems))
            ok = False
        if name.startswith("degenerate column"):
            if not tr["degenerate"] or v[0][1][1] != 0 or v[0][1][0] > 0:
                print("  fault: degenerate rule not applied")
                ok = False
            if any(v[k][0] != (0, 0) for k in range(nt - 1)):
                print("  fault: column 0 rows above nt-1 not zeroed")
                ok = False
        if name == "zero tone":
            if result["lambda1"] or result["lambda2"] or v[0][0][0] <= 0 or v[1][1][0] <= 0:
                print("  fault: zero tone is not [e0 e1]")
                ok = False
        if name == "strong tone, nearly rank one":
            _, lam = float_svd(hn, nt)
            if abs(result["lambda2"] - lam[1]) > 0.01 * lam[1]:
                print("  fault: lambda2 %d, expected %.2f" % (result["lambda2"], lam[1]))
                ok = False
        if name == "small upper rows, large energy":
            vf, _ = float_svd(hn, nt)
            col = np.array([complex(*v[k][0]) for k in range(nt)])
            overlap = abs(np.vdot(col / np.linalg.norm(col), vf[:, 0]))
            if tr["degenerate"] or overlap < 1 - 1e-6:
                print("  fault: column 0 upper rows zeroed (overlap 1 - %.1e)" % (1 - overlap))
                ok = False
        if name.startswith("rank one") and nc == 2:
            a = np.array([complex(*v[k][0]) for k in range(nt)])
            b = np.array([complex(*v[k][1]) for k in range(nt)])
            cos = abs(np.vdot(a, b)) / (np.linalg.norm(a) * np.linalg.norm(b))
            if not tr["rank_one"] or cos > 1e-3:
                print("  fault: rank-one column 1 not orthogonal (%.2e)" % cos)
                ok = False
    return ok


def ratio_sweep(count, seed):
    """lambda2 and column 1 at fixed sigma2 / sigma1, strong tones (largest part 2000)."""
    for exponent in (-7, -8, -11):
        rng = random.Random(seed)
        errors = []
        angles = []
        for _ in range(count):
            nt = rng.randint(2, 8)
            u = np.linalg.qr(np.array([[complex(rng.gauss(0, 1), rng.gauss(0, 1))
                                         for _ in range(2)] for _ in range(2)]))[0]
            w = np.linalg.qr(np.array([[complex(rng.gauss(0, 1), rng.gauss(0, 1))
                                         for _ in range(nt)] for _ in range(nt)]))[0]
            sigma = np.zeros((2, nt))
            sigma[0, 0] = 1.0
            sigma[1, 1] = 2.0 ** exponent
            hm = u @ sigma @ w.conj().T
            hm *= 2000 / max(np.abs(hm.real).max(), np.abs(hm.imag).max())
            h = [[(int(round(hm[c, k].real)), int(round(hm[c, k].imag))) for k in range(nt)]
                 + [(0, 0)] * (8 - nt) for c in range(2)]
            _, hn = cbf_ingest.normalize(h, nt)
            result = cbf_math.lane_math(hn, 0, dict(nt=nt, nc=2))
            vf, lam = float_svd(hn, nt)
            errors.append(10 * np.log10(max(result["lambda2"], 1e-9) / lam[1]))
            col = np.array([complex(*result["v"][k][1]) for k in range(nt)])
            overlap = min(1.0, abs(np.vdot(col / np.linalg.norm(col), vf[:, 1])))
            angles.append(np.degrees(np.arccos(overlap)))
        errors = np.array(errors)
        print("sigma2/sigma1 = 2^%d: lambda2 error median %+.4f dB, largest %.4f dB, "
              "column 1 angle median %.2f, worst %.2f degrees over %d tones"
              % (exponent, np.median(errors), np.abs(errors).max(), np.median(angles),
                 max(angles), count))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="swap the model's columns, which the checks must catch")
    parser.add_argument("--sweep", type=int, default=0,
                        help="tones per ratio for the sigma2 / sigma1 sweep, which only reports")
    args = parser.parse_args()
    if args.sweep:
        ratio_sweep(args.sweep, args.seed)
        return 0
    print("directed degenerate tones")
    ok_directed = directed_run()
    print("random tones against numpy SVD")
    ok_random = random_run(args.count, args.seed, args.corrupt)
    ok = ok_directed and ok_random
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
