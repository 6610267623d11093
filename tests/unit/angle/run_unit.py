#!/usr/bin/env python3
"""Angle engine unit tests."""

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "angle")
CASES = os.path.join(ROOT, "tests", "cases")

SOURCES = [
    "cbf_angle_engine.v",
    "cbf_vectoring_loop.v",
    "cbf_prefix_adder.v",
    "cbf_rotation_follower.v",
    "cbf_quadrant_select.v",
    "cbf_quadrant_rotate.v",
    "cbf_gain_correct.v",
    "cbf_operand_scale.v",
    "cbf_scale_back.v",
    "cbf_bit_length.v",
    "cbf_phi_quantize.v",
    "cbf_psi_quantize.v",
    "cbf_angle_packer.v",
]

# Bench runs: name and plusargs
RUNS = [
    ("random stalls", ["+seed=1", "+stall=30", "+gap=200"]),
    ("long output bursts", ["+seed=2", "+stall=50", "+gap=0", "+burst=900"]),
    ("sparse input", ["+seed=3", "+stall=10", "+gap=997"]),
    ("mid-traffic resets", ["+seed=4", "+stall=30", "+gap=100", "+reset_every=4999"]),
]


def run(command, log):
    print("running: %s" % " ".join(command))
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        handle.write(result.stdout)
    return result.returncode, result.stdout


def verdict(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1] if lines and lines[-1] in ("PASS", "FAIL") else "NO VERDICT"


def main():
    os.makedirs(BUILD, exist_ok=True)
    results = []

    # Check the model on the directed cases
    code, text = run([sys.executable, os.path.join(HERE, "test_directed.py")],
                     os.path.join(BUILD, "directed.log"))
    results.append(("model directed cases", code == 0 and verdict(text) == "PASS"))
    code, text = run([sys.executable, os.path.join(HERE, "test_directed.py"), "--wrap-psi"],
                     os.path.join(BUILD, "directed_bad.log"))
    print("  wrapping psi index gives %s" % verdict(text))
    results.append(("directed cases fail on a bad model", code != 0 and verdict(text) == "FAIL"))

    # Check the model's accuracy
    code, text = run([sys.executable, os.path.join(HERE, "test_model.py")],
                     os.path.join(BUILD, "model.log"))
    for line in text.splitlines():
        if line.startswith(("loop", "phi", "psi", "indices", "chordal")):
            print("  " + line)
    results.append(("model accuracy", code == 0 and verdict(text) == "PASS"))
    code, text = run([sys.executable, os.path.join(HERE, "test_model.py"), "--break-gain",
                      "--tones", "200"], os.path.join(BUILD, "model_bad.log"))
    print("  model without gain correction gives %s" % verdict(text))
    results.append(("accuracy fails on a bad model", code != 0 and verdict(text) == "FAIL"))

    # Check V rebuilt through the whole model against the SVD of H
    code, text = run([sys.executable, os.path.join(HERE, "test_svd.py")],
                     os.path.join(BUILD, "svd.log"))
    for line in text.splitlines():
        if line.startswith(("tone", "column", "over")):
            print("  " + line)
    results.append(("rebuilt V against the SVD", code == 0 and verdict(text) == "PASS"))
    code, text = run([sys.executable, os.path.join(HERE, "test_svd.py"), "--unscaled",
                      "--tones", "2000"], os.path.join(BUILD, "svd_bad.log"))
    for line in text.splitlines():
        if line.startswith("over"):
            print("  " + line)
    print("  loop operands at register scale give %s" % verdict(text))
    results.append(("SVD check fails on unscaled operands", code != 0 and verdict(text) == "FAIL"))

    # Check the vectors are those the generator writes
    fresh = os.path.join(BUILD, "cases")
    os.makedirs(fresh, exist_ok=True)
    code, _ = run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", fresh],
                  os.path.join(BUILD, "gen.log"))
    same = code == 0
    for name in ("unit_angle_random.hex", "unit_angle_directed.hex"):
        committed = os.path.join(CASES, name)
        if not os.path.exists(committed):
            print("missing %s" % committed)
            same = False
            continue
        with open(committed) as a, open(os.path.join(fresh, name)) as b:
            if a.read() != b.read():
                print("%s differs from the generator's output" % name)
                same = False
    results.append(("vectors match generator", same))

    # Build the bench
    verilator = shutil.which("verilator")
    if verilator is None:
        print("verilator not found")
        results.append(("bench build", False))
    else:
        command = [verilator, "--cc", "--exe", "--build", "-j", "4", "-O2",
                   "--public-flat-rw", "-Wall", "--top-module", "cbf_angle_engine",
                   "-Mdir", os.path.join(BUILD, "obj"), "-o", "tb_angle_engine"]
        command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
        command += [os.path.join(HERE, "tb_angle_engine.cpp")]
        code, _ = run(command, os.path.join(BUILD, "build.log"))
        results.append(("bench build (lint clean)", code == 0))
        bench = os.path.join(BUILD, "obj", "tb_angle_engine")
        vectors = [os.path.join(CASES, "unit_angle_directed.hex"),
                   os.path.join(CASES, "unit_angle_random.hex")]

        # Compare RTL against the model's vectors
        for index, (name, plusargs) in enumerate(RUNS):
            if code != 0:
                results.append(("bench " + name, False))
                continue
            run_code, text = run([bench] + vectors + plusargs,
                                 os.path.join(BUILD, "bench_%d.log" % index))
            for line in text.splitlines():
                if line.startswith(("FIGURE", "tones", "engine stall", "resets", "MISMATCH", "ERROR")):
                    print("  " + line)
            results.append(("bench " + name, run_code == 0 and verdict(text) == "PASS"))

        # Show that the bench fails on a corrupted expectation
        if code == 0:
            bad = os.path.join(BUILD, "bad_expectation.hex")
            with open(vectors[1]) as handle:
                lines = handle.readlines()
            fields = lines[5].split()
            flipped = "%052x" % (int(fields[4], 16) ^ 1)
            lines[5] = " ".join(fields[:4] + [flipped] + fields[5:]) + "\n"
            with open(bad, "w") as handle:
                handle.writelines(lines[:40])
            run_code, text = run([bench, bad, "+seed=5"],
                                 os.path.join(BUILD, "bench_bad.log"))
            caught = run_code != 0 and verdict(text) == "FAIL"
            print("  corrupted expectation gives %s" % verdict(text))
            results.append(("bench fails on a bad input", caught))

    print("")
    for name, good in results:
        print("%-38s %s" % (name, "PASS" if good else "FAIL"))
    passed = all(good for _, good in results)
    print("angle unit tests: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
