#!/usr/bin/env python3
"""Vectors for the math stage unit testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import cbf_ingest  # noqa: E402
import cbf_math  # noqa: E402
from test_model import degenerate_tones, random_tone  # noqa: E402

FIELDS = "word0 word1 word2 meta v_data lambda1 lambda2"


def record(h, exp, nt, nc, codebook=3, noise=0x123, first=False, last=False):
    cfg = dict(nt=nt, nc=nc, codebook=codebook, noise=noise)
    words = cbf_ingest.tone_words(dict(h=h))
    meta = cbf_ingest.meta_word(cfg, exp, first, last)
    result = cbf_math.lane_math(h, exp, cfg)
    v = cbf_math.pack_v(result["v"])
    return "%032x %032x %032x %08x %0144x %08x %08x" % (
        words[0], words[1], words[2], meta, v, result["lambda1"], result["lambda2"])


def chain(values):
    """Eight (I, Q) pairs of one receive chain from complex entries, zero beyond the list."""
    pairs = [(int(z.real), int(z.imag)) for z in (complex(v) for v in values)]
    return pairs + [(0, 0)] * (8 - len(pairs))


def masked(h, nt):
    return [[pair if k < nt else (0, 0) for k, pair in enumerate(row)] for row in h]


def on_antennas(result, nt, column, antenna):
    """True when a V column is nonzero on the given antenna alone."""
    return all((result["v"][k][column] != (0, 0)) == (k == antenna) for k in range(nt))


def largest_on(result, nt, column, antenna):
    """True when a V column's largest entry is on the given antenna."""
    sizes = [cbf_math.maxabs(result["v"][k][column]) for k in range(nt)]
    return sizes.index(max(sizes)) == antenna


# Full-rank 8x2 tone and a 2x1 tone, loaded back to back in both orders
EIGHT_BY_TWO = [chain([1000 + 200j, -300 + 700j, 50 - 1200j, 800, -20 + 30j, 600 + 600j, -900j,
                       100 + 100j]),
                chain([-400 + 900j, 1500 - 100j, 300 + 300j, -700 - 800j, 20j, -1100 + 250j,
                       450 - 600j, 900])]
TWO_BY_ONE = [chain([700 - 300j, -1500 + 200j]), chain([200 + 900j, 400 - 100j])]


def review_tones():
    """Directed tones of the math stage review: (label, nt, nc, h, reached).

    h goes to the stage as given, with exponent 0. The review's root tone and the
    tone with chain 0 silent are smaller than ingest would leave them, which the
    stage accepts all the same. reached tells from the model's trace that the tone
    takes the intended path."""
    tones = []

    # det = 0 with chain 1 silent, Nt 8
    tones.append(("det 0, chain 1 silent, Nt 8", 8, 2,
                  [chain([1000 + 200j, -300 + 700j, 50 - 1200j, 800, -20 + 30j, 600 + 600j,
                          -900j, 100 + 100j]), chain([])],
                  lambda r, t: t["det"] == 0 and t["m"] == 0 and not t["swap"]))

    # det = 0 with chain 0 silent, so the pivot swaps, Nt 2
    tones.append(("det 0, chain 0 silent, Nt 2", 2, 2,
                  [chain([]), chain([1000 + 200j, -300 + 700j])],
                  lambda r, t: t["det"] == 0 and t["swap"]))

    # det = 0 at full scale, every entry -2048-2048j (Nt 2 and 8 are among the extremes)
    tones.append(("det 0, every entry -2048-2048j, Nt 4", 4, 2,
                  [chain([-2048 - 2048j] * 8), chain([-2048 - 2048j] * 8)],
                  lambda r, t: t["det"] == 0 and t["n"] == 1 << 25))

    # sin(theta) rounds to 0 on a full-rank tone (2 theta = -1 from the vectoring)
    tones.append(("sin(theta) rounds to 0, Nt 4", 4, 2,
                  [chain([-155 + 1537j, -720 - 1726j, 179 - 1707j, -278 + 264j]),
                   chain([37 - 86j, -8 - 77j, 14 + 13j, 8 + 85j])],
                  lambda r, t: t["sin"] == 0 and t["det"] > 0))

    # Root of det rounds up to 2^18, the widest root, as given by the review
    tones.append(("root of det 2^18, Nt 2", 2, 2,
                  [chain([512, 1]), chain([1 + 512j, 512])],
                  lambda r, t: t["s_root"] == 1 << 18 and t["s_shift"] == 0))

    # Root of det at 2^18 from a tone in ingest's range (largest part 1024)
    tones.append(("root of det 2^18, normalized, Nt 2", 2, 2,
                  [chain([1024, 1]), chain([1 - 512j, 256])],
                  lambda r, t: t["s_root"] == 1 << 18 and t["s_shift"] == 0))

    # n = 2^22 with a full-rank tone, so the reciprocal of n is taken of exactly 2^16
    tones.append(("reciprocal of 2^16, Nt 2", 2, 2,
                  [chain([-2048, 0]), chain([100, 700])],
                  lambda r, t: t["n"] == 1 << 22 and cbf_math.unit_range(t["n"])[0] == 1 << 16
                  and t["det"] > 0))

    # n = 2^22 from chain 0 = -2048 on one antenna, chain 1 silent
    tones.append(("n 2^22, chain 0 -2048 on antenna 0, Nt 8", 8, 2,
                  [chain([-2048]), chain([])],
                  lambda r, t: t["n"] == 1 << 22))

    # Zero tone, Nc 1 (Nc 2 is among the degenerate tones)
    tones.append(("zero tone, Nt 8, Nc 1", 8, 1, [chain([]), chain([])],
                  lambda r, t: not t["nonzero"] and r["lambda1"] == 0))

    # Nt 8 Nc 2, then Nt 2 Nc 1 loaded while the first finishes, then Nt 8 Nc 2 again
    tones.append(("8x2 tone before a 2x1 tone", 8, 2, EIGHT_BY_TWO,
                  lambda r, t: t["det"] > 0 and r["v"][7][1] != (0, 0)))
    tones.append(("2x1 tone between two 8x2 tones", 2, 1, TWO_BY_ONE,
                  lambda r, t: t["det"] > 0))
    tones.append(("8x2 tone after a 2x1 tone", 8, 2, EIGHT_BY_TWO,
                  lambda r, t: t["det"] > 0 and r["v"][7][1] != (0, 0)))

    # C1: column 1 on antenna 3, column 2 on antenna 1, Nt 3, with and without a tiny entry
    for a, tiny in ((0.5, 0), (0.5j, 0), (0.5, 1), (0.5j, 1)):
        b = complex(round(2000 * a.real), round(2000 * a.imag))
        tones.append(("C1, a = %s, tiny entry %d" % (a, tiny), 3, 2,
                      [chain([tiny, 0, 2000]), chain([b])],
                      lambda r, t: t["degenerate"] and on_antennas(r, 3, 0, 2)
                      and largest_on(r, 3, 1, 0)))

    # C3: stream 1 on antenna 3, stream 2 on antenna 1, Nt 4, whose phase row 3 is zero
    for a in (0.5, 0.5j, -0.7, 0.3 - 0.3j):
        b = complex(round(1800 * a.real), round(1800 * a.imag))
        tones.append(("C3, a = %s" % a, 4, 2, [chain([0, 0, 1800]), chain([b])],
                      lambda r, t: on_antennas(r, 4, 0, 2) and on_antennas(r, 4, 1, 0)))

    # Zero phase-row entry in both columns of a full-rank tone, Nt 6
    tones.append(("zero phase-row entry, Nt 6", 6, 2,
                  [chain([900 - 100j, 300j, -1200 + 400j, 50, 700 + 700j]),
                   chain([-200 + 300j, 1100, 600 - 900j, -40 - 80j, 300j])],
                  lambda r, t: t["det"] > 0 and t["p"] == ((1 << 14, 0), (1 << 14, 0))))
    return tones


def directed_records():
    """Directed tones and the labels of review tones that missed their path."""
    lines = []
    missed = []
    for _, nt, nc, h in degenerate_tones():
        exp, hn = cbf_ingest.normalize(h, nt)
        lines.append(record(hn, exp, nt, nc))

    # Extremes of the input range
    for value in ((-2048, -2048), (2047, 2047), (-2048, 2047)):
        for nt in (2, 8):
            h = [[value] * 8, [(value[1], value[0])] * 8]
            exp, hn = cbf_ingest.normalize(h, nt)
            lines.append(record(hn, exp, nt, 2))

    for label, nt, nc, h, reached in review_tones():
        h = masked(h, nt)
        result = cbf_math.lane_math_trace(h, nt, nc)
        ok = reached(result, result["trace"])
        print("review tone %-42s %s" % (label, "reached" if ok else "MISSED its path"))
        if not ok:
            missed.append(label)
        lines.append(record(h, 0, nt, nc))
    return lines, missed


def random_records(count, seed):
    rng = random.Random(seed)
    lines = []
    for index in range(count):
        nt = 8 if index % 4 == 0 else rng.randint(2, 8)
        nc = 2 if index % 4 == 0 else rng.randint(1, 2)
        exp, h = random_tone(rng, nt, rng.choice([4.0, 64.0, 256.0, 700.0]))
        lines.append(record(h, exp, nt, nc, codebook=rng.randint(0, 3),
                            noise=rng.randint(0, 4095), first=index == 0,
                            last=index == count - 1))
    return lines


def special_records(count, seed):
    """Random tones on the degenerate paths: rank one, zero last rows, sparse, concentrated."""
    rng = random.Random(seed)
    lines = []
    for index in range(count):
        nt = rng.randint(2, 8)
        nc = 2 if index % 5 else 1
        kind = index % 4
        h = [[(0, 0)] * 8, [(0, 0)] * 8]
        scale = rng.choice([8.0, 300.0, 900.0])
        if kind == 0:
            # Rank one: chain 1 is a complex multiple of chain 0
            base = [(round(rng.gauss(0, scale)), round(rng.gauss(0, scale))) for _ in range(8)]
            a = (rng.choice([0.0, 0.5, -1.0, 0.25]), rng.choice([0.0, 0.5, -0.75]))
            h[0] = base
            h[1] = [(round(a[0] * i - a[1] * q), round(a[0] * q + a[1] * i)) for i, q in base]
        elif kind == 1:
            # Zero last row in one or both chains
            for c in range(2):
                h[c] = [(round(rng.gauss(0, scale)), round(rng.gauss(0, scale))) for _ in range(8)]
            for c in range(2) if rng.random() < 0.5 else (rng.randint(0, 1),):
                h[c][nt - 1] = (0, 0)
        elif kind == 2:
            # One or two nonzero entries
            for _ in range(rng.randint(1, 2)):
                c, k = rng.randint(0, 1), rng.randint(0, nt - 1)
                h[c][k] = (rng.choice([-2048, -1024, 0, 512, 2047]), rng.choice([-2048, 0, 700]))
        else:
            # Chain 0 concentrated on the last antenna, chain 1 elsewhere
            h[0][nt - 1] = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            for k in range(nt - 1):
                h[0][k] = (rng.randint(-3, 3), rng.randint(-3, 3))
                h[1][k] = (round(rng.gauss(0, scale)), round(rng.gauss(0, scale)))
        clipped = [[(max(-2048, min(2047, i)), max(-2048, min(2047, q))) for i, q in chain]
                   for chain in h]
        exp, hn = cbf_ingest.normalize(clipped, nt)
        lines.append(record(hn, exp, nt, nc))
    return lines


def write(path, title, lines):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/unit/math/gen_vectors.py, do not edit\n")
        handle.write("// %s, %d tones\n" % (title, len(lines)))
        handle.write("// one tone per line: %s\n" % FIELDS)
        for line in lines:
            handle.write(line + "\n")
    print("wrote %s (%d tones)" % (os.path.relpath(path, ROOT), len(lines)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    directed, missed = directed_records()
    write(os.path.join(args.out, "unit_math_directed.hex"),
          "degenerate, extreme and review tones", directed)
    write(os.path.join(args.out, "unit_math_random.hex"), "random tones, seed %d" % args.seed,
          random_records(args.count, args.seed))
    write(os.path.join(args.out, "unit_math_special.hex"),
          "random tones on the degenerate paths, seed %d" % args.seed,
          special_records(args.count // 2, args.seed))
    if missed:
        print("FAIL %d review tones missed their path: %s" % (len(missed), ", ".join(missed)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
