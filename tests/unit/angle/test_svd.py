#!/usr/bin/env python3
"""Rebuilt V of the whole model against the SVD of H."""

import argparse
import math
import os
import random
import sys
import time

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
sys.path.insert(0, HERE)

import cbf_angles
import cbf_ingest
import cbf_math
from gen_cases import ACCURACY_TONES as TONES
from test_model import float_angles, model_indices, quantize_phi, quantize_psi, reconstruct

CODEBOOK = 3
NOISE = 900
PHI_BITS, PSI_BITS = cbf_angles.CODEBOOK_BITS[CODEBOOK]

# Let a rebuilt column lie up to 0.04 (sine) farther from the singular vector
# than the standard's quantized angles put it. The model with scaled operands
# came to at most 0.032 above on 200,000 random tones of seeds 25 and 26, on
# tones whose column 1 upper rows leave the math stage as 8 to 18 LSB, while
# operands at register scale put the five tones 0.063 to 0.156 above.
MARGIN = 0.04

# Random tones of the first tone's shape
NT_RANGE = (3, 8)
STRONG_LEAST = 500
WEAK_MOST = 40
CHAIN1_LIMITS = (60, 150, 300, 600, 1200, 2047)


def random_tone(rng):
    """Chain 0 strong on antenna Nt and weak elsewhere, chain 1 on the other antennas."""
    nt = rng.randint(*NT_RANGE)
    while True:
        strong = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        if math.hypot(*strong) >= STRONG_LEAST:
            break
    size = rng.randint(1, WEAK_MOST)
    chain0 = []
    while len(chain0) < nt - 1:
        entry = (rng.randint(-size, size), rng.randint(-size, size))
        if math.hypot(*entry) <= WEAK_MOST:
            chain0.append(entry)
    chain0.append(strong)
    limit = rng.choice(CHAIN1_LIMITS)
    chain1 = [(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(nt - 1)]
    chain1.append((0, 0))
    return nt, chain0, chain1


def model_v(nt, chains):
    """V rebuilt from the indices of one sounding of one tone through the model."""
    beats = [(1, cbf_ingest.config_beat(nt, 2, 16, 20, CODEBOOK, NOISE))]
    beats += [(0, cbf_ingest.chain_beat(chain + [(0, 0)] * (8 - len(chain)))) for chain in chains]
    beats.append((1, cbf_ingest.encode_config(0, 2, 1, 0, CODEBOOK, NOISE)))
    soundings = cbf_ingest.parse_stream(beats)
    if len(soundings) != 1 or len(soundings[0]["tones"]) != 1:
        raise RuntimeError("ingest gives %d soundings for one tone" % len(soundings))
    cfg = soundings[0]["cfg"]
    tone = soundings[0]["tones"][0]
    math_out = cbf_math.lane_math(tone["h"], tone["exp"], cfg)
    result = cbf_angles.tone_angles(math_out["v"], cfg)
    phi, psi = model_indices(result, nt, 2)
    return reconstruct(phi, psi, nt, 2, PHI_BITS, PSI_BITS)


def singular_vectors(nt, chains):
    """Right singular vectors of H with a real last row, or None below rank 2."""
    h = np.array([[complex(i, q) for i, q in chain] for chain in chains])
    if np.linalg.matrix_rank(h) < 2:
        return None
    _u, _s, vh = np.linalg.svd(h)
    v = vh.conj().T[:, :2]
    return v * np.exp(-1j * np.angle(v[nt - 1, :]))


def standard_v(v, nt):
    """V rebuilt from the standard's quantized angles of v."""
    phi, psi, _ = float_angles(v)
    phi = {key: quantize_phi(angle, PHI_BITS) for key, angle in phi.items()}
    psi = {key: quantize_psi(angle, PSI_BITS) for key, angle in psi.items()}
    return reconstruct(phi, psi, nt, 2, PHI_BITS, PSI_BITS)


def sine(a, b):
    cosine = abs(np.vdot(a, b)) / (np.linalg.norm(a) * np.linalg.norm(b))
    return math.sqrt(max(0.0, 1.0 - cosine ** 2))


def excess(nt, chains):
    """Per column: model error, standard's error and their difference."""
    v = singular_vectors(nt, chains)
    if v is None:
        return None
    rebuilt = model_v(nt, chains)
    standard = standard_v(v, nt)
    columns = []
    for column in range(2):
        error = sine(rebuilt[:, column], v[:, column])
        reference = sine(standard[:, column], v[:, column])
        columns.append((error, reference, error - reference))
    return columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tones", type=int, default=20000, help="random tones after the five")
    parser.add_argument("--seed", type=int, default=25)
    parser.add_argument("--unscaled", action="store_true",
                        help="run the loops on operands at register scale, which must fail")
    args = parser.parse_args()
    if args.unscaled:
        print("loop operands left at register scale on purpose")
        cbf_angles.OPERAND_MSB = None
    print("margin %.3f (sine) over the standard's quantized angles, MU 9/7" % MARGIN)
    start = time.time()

    worst = {0: (-1.0, None), 1: (-1.0, None)}
    over = {0: 0, 1: 0}
    checked = 0
    not_full_rank = 0

    def account(label, nt, chains, columns):
        nonlocal checked
        checked += 1
        for column, (_error, _reference, difference) in enumerate(columns):
            if difference > MARGIN:
                over[column] += 1
            if difference > worst[column][0]:
                worst[column] = (difference, (label, nt, chains))

    # Check the five tones
    for number, (nt, chain0, chain1) in enumerate(TONES):
        columns = excess(nt, [chain0, chain1])
        label = "tone %d" % (number + 1)
        account(label, nt, [chain0, chain1], columns)
        print("%s, Nt %d: column 1 %.4f (standard %.4f), column 2 %.4f (standard %.4f), excess %+.4f"
              % (label, nt, columns[0][0], columns[0][1], columns[1][0], columns[1][1], columns[1][2]))

    # Check the random tones
    rng = random.Random(args.seed)
    for number in range(args.tones):
        nt, chain0, chain1 = random_tone(rng)
        columns = excess(nt, [chain0, chain1])
        if columns is None:
            not_full_rank += 1
            continue
        account("random tone %d" % number, nt, [chain0, chain1], columns)
        if (number + 1) % 5000 == 0:
            print("  %d random tones done, %.0f s" % (number + 1, time.time() - start), flush=True)

    # Report the worst tones and the verdict
    print("tones %d (5 listed and %d random of seed %d, Nt %d to %d), %d random tones below rank 2 left out"
          % (checked, args.tones, args.seed, NT_RANGE[0], NT_RANGE[1], not_full_rank))
    for column in (0, 1):
        difference, (label, nt, _chains) = worst[column]
        print("column %d: worst excess %+.4f on %s (Nt %d), %d above the margin"
              % (column + 1, difference, label, nt, over[column]))
    _difference, (_label, _nt, chains) = worst[1]
    print("worst column 2 tone: chain 0 %s, chain 1 %s" % (chains[0], chains[1]))
    total_over = over[0] + over[1]
    print("over the bound: %d, worst excess %+.4f, %.0f s"
          % (total_over, max(worst[0][0], worst[1][0]), time.time() - start))
    good = total_over == 0
    print("PASS" if good else "FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
