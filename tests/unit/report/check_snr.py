#!/usr/bin/env python3
"""Compare the SNR model with 10 log10(lambda 2^-2e / N0) in floating point."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import cbf_snr  # noqa: E402

LIMIT = 1.0     # quarter dB


def exact_code(value, exp, noise):
    noise_power = 2.0 ** (noise / 64.0)
    return 4.0 * 10.0 * math.log10(value * 2.0 ** (-2 * exp) / noise_power) - cbf_snr.CODE_OFFSET


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--bad-table", action="store_true",
                        help="raise one log table entry by 2 first; the expected outcome is FAIL")
    args = parser.parse_args()

    if args.bad_table:
        table = list(cbf_snr.LOG_TABLE)
        table[9] += 2
        cbf_snr.LOG_TABLE = tuple(table)

    rng = random.Random(args.seed)
    worst = 0.0
    worst_case = None
    checked = 0
    for index in range(args.samples):
        # aim at the code range, then fall back to any 32-bit value
        exp = rng.randrange(0, 12)
        noise = rng.randrange(0, 4096)
        target = rng.uniform(-11.0, 54.0)
        value = round(2.0 ** (noise / 64.0 + 2 * exp) * 10.0 ** (target / 10.0))
        if not 1 <= value < 1 << 32:
            value = rng.getrandbits(rng.randint(1, 32)) or 1
        exact = exact_code(value, exp, noise)

        # only codes away from the clamp limits say anything about the table
        if exact < cbf_snr.CODE_MIN + 1 or exact > cbf_snr.CODE_MAX - 1:
            continue
        code = cbf_snr.stream_snr(value, exp, noise)
        error = abs(code - exact)
        checked += 1
        if error > worst:
            worst = error
            worst_case = (value, exp, noise, code, exact)
        if (index + 1) % 50000 == 0:
            print(f"  {index + 1} samples, {checked} in range, worst so far {worst:.3f} quarter dB")

    print(f"samples in range {checked}, worst error {worst:.3f} quarter dB ({worst / 4:.3f} dB)")
    if worst_case:
        value, exp, noise, code, exact = worst_case
        print(f"worst case: lambda {value}, exponent {exp}, noise {noise}, code {code}, exact {exact:.3f}")
    passed = checked > 0 and worst < LIMIT
    print(f"{'PASS' if passed else 'FAIL'}: SNR model within {LIMIT} quarter dB of floating point")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
