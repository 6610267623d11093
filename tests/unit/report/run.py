#!/usr/bin/env python3
"""Build and run the report path unit tests with Verilator."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
BUILD = os.path.join(ROOT, "build", "report")
CASES = os.path.join(ROOT, "tests", "cases")

SOURCES = ["cbf_packer.v", "cbf_snr.v", "cbf_snr_stream.v", "cbf_streamer.v", "cbf_rotate32.v",
           "cbf_sram_256x256.v", "cbf_sram_256x32.v"]
MACROS = ["fakeram7_256x256.v", "fakeram7_256x32.v"]

# case, plusargs
RUNS = [
    ("mixed", "+seed=1 +delay=0 +ready=100"),
    ("mixed", "+seed=2 +delay=40 +ready=70"),
    ("random", "+seed=3 +delay=9 +ready=50"),
    ("random", "+seed=4 +delay=0 +ready=95"),
    ("early", "+seed=5 +delay=5 +ready=60"),
    ("long", "+seed=11 +delay=1 +ready=70"),
    ("max", "+seed=6 +delay=0 +ready=100"),
    ("max", "+seed=7 +delay=3 +ready=80 +holdat=100 +hold=40000 +expectfull=1"),
    ("su_max", "+seed=9 +delay=0 +ready=100"),
    ("mixed", "+seed=8 +delay=7 +ready=60 +resetat=700"),
    ("random", "+seed=10 +delay=2 +ready=90 +resetat=1500"),
]


def build(lanes, models):
    target = os.path.join(BUILD, f"obj_lanes{lanes}")
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "-O2", "-Wno-fatal",
               "--public-flat-rw", "--top-module", "report_tb", f"-GLANES={lanes}", f"-CFLAGS", f"-DLANES={lanes}",
               "-I" + os.path.join(ROOT, "rtl"), "--Mdir", target,
               os.path.join(HERE, "report_tb.v"), os.path.join(HERE, "report_tb.cpp")]
    command += [os.path.join(ROOT, "rtl", name) for name in SOURCES]
    command += [os.path.join(models, name) for name in MACROS]
    print(f"building LANES={lanes} in {target}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return os.path.join(target, "Vreport_tb")


def build_snr():
    target = os.path.join(BUILD, "obj_snr")
    command = ["verilator", "--cc", "--exe", "--build", "-j", "4", "-O2", "-Wno-fatal",
               "--top-module", "cbf_snr", "--Mdir", target, os.path.join(HERE, "snr_tb.cpp"),
               os.path.join(ROOT, "rtl", "cbf_snr.v"), os.path.join(ROOT, "rtl", "cbf_snr_stream.v")]
    print(f"building cbf_snr in {target}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return os.path.join(target, "Vcbf_snr")


def run_snr(binary, vectors):
    print(f"running {os.path.basename(vectors)}", flush=True)
    try:
        result = subprocess.run([binary, vectors], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL time-out")
        return False
    output = result.stdout.strip().splitlines()
    for line in output:
        print("  " + line)
    return result.returncode == 0 and any(line.startswith("PASS") for line in output)


def run_one(binary, vectors, plusargs):
    command = [binary, f"+vectors={vectors}"] + plusargs.split()
    print(f"running {os.path.basename(vectors)} {plusargs}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print("FAIL time-out")
        return False
    output = result.stdout.strip().splitlines()
    for line in output:
        if not line.startswith("  ") or "mismatch" in line or "changed" in line:
            print("  " + line)
    return result.returncode == 0 and any(line.startswith("PASS") for line in output)


def corrupt(source, target):
    """Copy a vector file with one bit of its first expected result flipped."""
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "R":
            value = int(fields[2], 16) ^ (1 << 100)
            lines[index] = f"R {fields[1]} {value:064x}\n"
            break
        if fields and fields[0] == "S":
            fields[5] = f"{int(fields[5], 16) ^ 1:02x}"
            lines[index] = " ".join(fields) + "\n"
            break
    with open(target, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--models", default=os.path.join(ROOT, "tb", "models"),
                        help="folder with simulation models of the SRAM macros")
    parser.add_argument("--bad-input", action="store_true",
                        help="run once on a corrupted vector file; the expected outcome is FAIL")
    args = parser.parse_args()

    for name in MACROS:
        if not os.path.isfile(os.path.join(args.models, name)):
            print(f"FAIL missing SRAM model {os.path.join(args.models, name)}")
            return 1
    os.makedirs(BUILD, exist_ok=True)

    failures = 0
    total = 0

    # SNR unit alone, every code and both sums
    snr_binary = build_snr()
    if snr_binary is None:
        print("FAIL build cbf_snr")
        return 1
    snr_vectors = os.path.join(CASES, "unit_report_snr.hex")
    if args.bad_input:
        bad = os.path.join(BUILD, "unit_report_snr_corrupted.hex")
        corrupt(snr_vectors, bad)
        passed = run_snr(snr_binary, bad)
        print(f"{'PASS' if passed else 'FAIL'}: corrupted SNR vectors, one code bit flipped")
        failures += 0 if passed else 1
    else:
        total += 1
        if not run_snr(snr_binary, snr_vectors):
            failures += 1

    for lanes in args.lanes:
        binary = build(lanes, args.models)
        if binary is None:
            print(f"FAIL build LANES={lanes}")
            return 1
        if args.bad_input:
            bad = os.path.join(BUILD, "unit_report_mixed_corrupted.hex")
            corrupt(os.path.join(CASES, "unit_report_mixed.hex"), bad)
            passed = run_one(binary, bad, "+seed=1")
            print(f"{'PASS' if passed else 'FAIL'}: corrupted report vectors, one bit of beat 0 flipped")
            failures += 0 if passed else 1
            return 1 if failures else 0
        for case, plusargs in RUNS:
            vectors = os.path.join(CASES, f"unit_report_{case}.hex")
            if not os.path.isfile(vectors):
                print(f"FAIL missing vectors {vectors}")
                return 1
            total += 1
            if not run_one(binary, vectors, plusargs):
                failures += 1

    print(f"{'PASS' if failures == 0 else 'FAIL'}: {total - failures} of {total} report path runs passed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
