#!/usr/bin/env python3
"""Run the math stage unit tests."""

import argparse
import filecmp
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.environ.get("MATH_BUILD", os.path.join(ROOT, "build", "math"))
CASES = os.path.join(ROOT, "tests", "cases")
RTL = ["cbf_lane_math.v", "cbf_complex_mac.v", "cbf_cordic.v", "cbf_round_shift.v",
       "cbf_bit_length.v", "cbf_square_root.v", "cbf_reciprocal.v"]
SIMULATOR = os.path.join(BUILD, "obj", "Vtb_lane_math")

# Tones per ratio of the accuracy run, about 30 s
ACCURACY_COUNT = 2000

sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)
import cbf_math  # noqa: E402


def run(command, timeout=600):
    print("$ " + " ".join(command), flush=True)
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                              timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("  could not run: %s" % error)
        return 1, ""
    return done.returncode, done.stdout + done.stderr


def verdict(output):
    """PASS or FAIL from the last verdict line; anything else is a failure."""
    lines = [line for line in output.splitlines() if re.match(r"^(PASS|FAIL)\b", line)]
    return lines[-1] if lines else "FAIL no verdict line"


def check_vectors():
    fresh = os.path.join(BUILD, "cases")
    os.makedirs(fresh, exist_ok=True)
    code, output = run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", fresh])
    if code != 0:
        print(output)
        return False
    same = True
    for name in ("unit_math_directed.hex", "unit_math_random.hex", "unit_math_special.hex"):
        if not filecmp.cmp(os.path.join(fresh, name), os.path.join(CASES, name), shallow=False):
            print("  %s differs from the generator's output" % name)
            same = False
    # A changed copy must be told apart
    changed = os.path.join(BUILD, "changed.hex")
    corrupt_copy(os.path.join(fresh, "unit_math_directed.hex"), changed)
    if filecmp.cmp(changed, os.path.join(CASES, "unit_math_directed.hex"), shallow=False):
        print("  the comparison missed a changed file")
        same = False
    return same


def build():
    os.makedirs(BUILD, exist_ok=True)
    sources = [os.path.join(HERE, "tb_lane_math.sv")] + [os.path.join(ROOT, "rtl", f) for f in RTL]
    code, output = run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal",
                        "-Wno-WIDTH", "-Wno-UNUSED", "--top-module", "tb_lane_math",
                        "-Mdir", os.path.join(BUILD, "obj")] + sources, timeout=900)
    if code != 0 or not os.path.exists(SIMULATOR):
        print(output[-3000:])
        return False
    return True


def lint():
    sources = [os.path.join(ROOT, "rtl", f) for f in RTL]
    code, output = run(["verilator", "--lint-only", "-Wall", "-Wno-fatal",
                        "--top-module", "cbf_lane_math"] + sources)
    warnings = [line for line in output.splitlines() if line.startswith("%Warning")]
    errors = [line for line in output.splitlines() if line.startswith("%Error")]
    for line in warnings + errors:
        print("  " + line)
    return code == 0 and not errors, len(warnings)


def simulate(cases, extra=()):
    code, output = run([SIMULATOR, "+cases=" + cases] + list(extra))
    for line in output.splitlines():
        if line.startswith(("RESULT", "MISMATCH", "PASS", "FAIL")):
            print("  " + line)
    result = verdict(output)
    return code == 0 and result.startswith("PASS"), output


def all_loaded_early(output):
    """Every tone's meta beat came before the previous tone's result."""
    found = re.search(r"^RESULT loaded_before_previous_result (\d+) of (\d+)", output, re.M)
    if not found:
        print("  no overlap count in the output")
        return False
    return int(found.group(2)) > 0 and found.group(1) == found.group(2)


def accuracy(count, extra=()):
    code, output = run([sys.executable, os.path.join(HERE, "accuracy.py"),
                        "--count", str(count)] + list(extra))
    for line in output.splitlines():
        print("  " + line)
    return code, output


def check_steps(text=None):
    """The RTL's step constants must equal the model's schedule steps."""
    if text is None:
        with open(os.path.join(ROOT, "rtl", "cbf_lane_math.v")) as handle:
            text = handle.read()
    found = {name.lower(): int(value) for name, value in
             re.findall(r"localparam \[7:0\] STEP_(\w+)\s*=\s*8'd(\d+);", text)}
    expected = {name.rstrip("_"): value for name, value in cbf_math.STEPS.items()}
    if not found:
        print("  no step constants found in the RTL")
        return False
    same = True
    for name in sorted(set(found) | set(expected)):
        if found.get(name) != expected.get(name):
            print("  step %s: RTL %s, model %s" % (name, found.get(name), expected.get(name)))
            same = False
    print("  %d step constants compared" % len(found))
    return same


def check_steps_catches_change():
    """The step comparison must fail when one RTL constant is moved."""
    with open(os.path.join(ROOT, "rtl", "cbf_lane_math.v")) as handle:
        text = handle.read()
    changed, count = re.subn(r"(STEP_LAST\s*=\s*8'd)(\d+)",
                             lambda m: m.group(1) + str(int(m.group(2)) + 1), text)
    return count == 1 and not check_steps(changed)


def check_case_guarantees(path):
    """Output guarantees of every expected result in a case file."""
    from test_model import check_guarantees

    def field(value):
        value &= 0x3FFFF
        return value - (1 << 18) if value & (1 << 17) else value

    faults = 0
    count = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            fields = [int(value, 16) for value in line.split()]
            meta, data, lambda1, lambda2 = fields[3], fields[4], fields[5], fields[6]
            nt = (meta >> 8) & 0xF
            nc = (meta >> 12) & 0x3
            v = [[(field(data >> (36 * (2 * k + c))), field(data >> (36 * (2 * k + c) + 18)))
                  for c in range(2)] for k in range(8)]
            problems = check_guarantees(v, nt, nc, lambda1, lambda2)
            count += 1
            if problems:
                faults += 1
                if faults <= 5:
                    print("  tone %d: %s" % (count - 1, "; ".join(problems)))
    print("  %d tones, %d with a broken guarantee" % (count, faults))
    return count > 0 and faults == 0


def corrupt_copy(source, target):
    """Copy a case file with one expected V digit changed."""
    with open(source) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if not line.startswith("//"):
            fields = line.split()
            digit = fields[4][-1]
            fields[4] = fields[4][:-1] + ("0" if digit != "0" else "1")
            lines[index] = " ".join(fields) + "\n"
            break
    with open(target, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extra", type=int, default=2000,
                        help="further random tones generated into the build folder")
    args = parser.parse_args()
    results = []

    print("math stage schedule: %d cycles from beat 0 to v_valid at Nt = 8, Nc = 2"
          % cbf_math.cycles_per_tone())

    print("checking the RTL step constants against the model schedule")
    results.append(("RTL steps equal the model schedule", check_steps()))
    results.append(("step check fails on a moved constant", check_steps_catches_change()))

    print("checking committed vectors against the generator")
    results.append(("vectors up to date", check_vectors()))

    print("checking the output guarantees of every committed case")
    results.append(("output guarantees of the case files",
                    all(check_case_guarantees(os.path.join(CASES, name)) for name in
                        ("unit_math_directed.hex", "unit_math_random.hex",
                         "unit_math_special.hex"))))

    print("running the model against numpy")
    code, output = run([sys.executable, os.path.join(HERE, "test_model.py")])
    print("\n".join("  " + line for line in output.splitlines()
                    if line.startswith(("column", "lambda", "random", "PASS", "FAIL"))))
    results.append(("model accuracy", code == 0 and verdict(output).startswith("PASS")))
    code, output = run([sys.executable, os.path.join(HERE, "test_model.py"), "--count", "200",
                        "--corrupt"])
    results.append(("model check fails on swapped columns",
                    code != 0 and verdict(output).startswith("FAIL")))

    print("running the accuracy sweep against numpy")
    code, output = accuracy(ACCURACY_COUNT)
    results.append(("model accuracy against sigma2 / sigma1",
                    code == 0 and verdict(output).startswith("PASS")))
    print("running the accuracy sweep with ch rounded to 8 bits, which must fail")
    code, output = accuracy(300, ["--c-bits", "8"])
    results.append(("accuracy check fails on an 8-bit ch",
                    code == 1 and verdict(output).startswith("FAIL")
                    and "above the bound: column" in output))

    print("linting the RTL")
    clean, warnings = lint()
    print("  %d lint warnings" % warnings)
    results.append(("lint without errors", clean))

    print("building the testbench")
    if not build():
        results.append(("testbench build", False))
    else:
        directed = os.path.join(CASES, "unit_math_directed.hex")
        random_cases = os.path.join(CASES, "unit_math_random.hex")
        ok, output = simulate(directed)
        results.append(("RTL directed tones", ok))
        results.append(("directed tones loaded while the previous one finishes",
                        all_loaded_early(output)))
        ok, _ = simulate(random_cases)
        results.append(("RTL random tones, back to back", ok))
        ok, _ = simulate(random_cases, ["+gaps=1", "+seed=3"])
        results.append(("RTL random tones, beat gaps and v_ready stalls", ok))
        ok, _ = simulate(os.path.join(CASES, "unit_math_special.hex"))
        results.append(("RTL random tones on the degenerate paths", ok))
        if args.extra:
            extra_dir = os.path.join(BUILD, "extra")
            os.makedirs(extra_dir, exist_ok=True)
            run([sys.executable, os.path.join(HERE, "gen_vectors.py"), "--out", extra_dir,
                 "--count", str(args.extra), "--seed", "99"])
            ok, _ = simulate(os.path.join(extra_dir, "unit_math_random.hex"))
            results.append(("RTL %d further random tones" % args.extra, ok))
        bad = os.path.join(BUILD, "corrupt.hex")
        corrupt_copy(directed, bad)
        ok, output = simulate(bad)
        results.append(("testbench fails on a corrupted expected value",
                        not ok and "MISMATCH" in output))

    print("summary")
    for name, ok in results:
        print("  %-50s %s" % (name, "ok" if ok else "FAILED"))
    passed = all(ok for _, ok in results)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
