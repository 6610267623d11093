#!/usr/bin/env python3
"""Reference model of chebec_cbf, channel beats in, report beats out."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cbf_ingest import parse_stream, config_beat, chain_beat  # noqa: E402
from cbf_math import lane_math  # noqa: E402
from cbf_angles import tone_angles  # noqa: E402
from cbf_snr import tone_snr  # noqa: E402
from cbf_report import report_beats  # noqa: E402

OCCUPIED_TONES = {0: 242, 1: 484, 2: 996, 3: 1992, 4: 3984}


def sounding_tones(sounding):
    cfg = sounding["cfg"]
    records = []
    for tone in sounding["tones"]:
        math = lane_math(tone["h"], tone["exp"], cfg)
        angles = tone_angles(math["v"], cfg)
        snr = tone_snr(math["lambda1"], math["lambda2"], tone["exp"], cfg)
        records.append(dict(bits=angles["bits"], nbits=angles["nbits"], snr=snr))
    return records


def run_stream(beats):
    """Return one list of (data, last) beats for each reported sounding."""
    reports = []
    for sounding in parse_stream(beats):
        tones = sounding_tones(sounding)
        if tones:
            reports.append(report_beats(sounding["cfg"], tones))
    return reports


def example_stream(nt, nc, ng, bw, codebook, noise, seed):
    rng = random.Random(seed)
    beats = [(1, config_beat(nt, nc, ng, bw, codebook, noise))]
    for _ in range(OCCUPIED_TONES[bw]):
        for _ in range(2):
            entries = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                       for _ in range(8)]
            beats.append((0, chain_beat(entries)))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Print the report of one random sounding.")
    parser.add_argument("--nt", type=int, default=4)
    parser.add_argument("--nc", type=int, default=2)
    parser.add_argument("--ng", type=int, default=1, help="0 for Ng 4, 1 for Ng 16")
    parser.add_argument("--bw", type=int, default=0, help="0 for 20 MHz up to 4 for 320 MHz")
    parser.add_argument("--codebook", type=int, default=3)
    parser.add_argument("--noise", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    beats = example_stream(args.nt, args.nc, args.ng, args.bw, args.codebook,
                           args.noise, args.seed)
    for number, report in enumerate(run_stream(beats)):
        print(f"report {number}: {len(report)} beats")
        for index, (data, last) in enumerate(report):
            print(f"{index:4d} {'L' if last else ' '} {data:064x}")


if __name__ == "__main__":
    main()
