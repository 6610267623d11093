#!/usr/bin/env python3
# ECO patch tests

import argparse
import importlib.util
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "eco_small")
SCRIPT = os.path.join(ROOT, "scripts", "eco_patch.py")
BAD_MAPPER = os.path.join(ROOT, "tests", "eco", "bad_mapper.py")


def liberty_files(flow_home):
    # List the slow libraries that the block's synthesis reads
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("LVT", "SLVT"):
        files.append(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")
        for group in ("INVBUF_{}_SS_nldm_220122", "AO_{}_SS_nldm_211120", "OA_{}_SS_nldm_211120",
                      "SIMPLE_{}_SS_nldm_211120"):
            files.append(f"{lib_dir}/asap7sc7p5t_{group.format(vt)}.lib.gz")
    for macro in ("fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32"):
        files.append(f"{lib_dir}/{macro}.lib")
    return files


def main():
    parser = argparse.ArgumentParser(description="Run the ECO patch tests on the small hand-written case.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "eco_tests"))
    args = parser.parse_args()
    mapper = os.environ.get("ECO_MAPPER", "")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libs = liberty_files(flow_home)
    passed = failed = 0

    def verdict(name, ok, reason, started):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"eco test {name}: PASS ({time.time() - started:.1f} s)", flush=True)
        else:
            failed += 1
            print(f"eco test {name}: FAIL ({time.time() - started:.1f} s): {reason}", flush=True)

    # Stop on a missing mapper or library, which would fail every case
    if not mapper:
        print("eco tests: FAIL: ECO_MAPPER names no mapper command")
        print("0 passed, 1 failed")
        return 1
    missing = [f for f in libs if not os.path.exists(f)]
    if missing:
        print(f"eco tests: FAIL: missing Liberty file {missing[0]}")
        print("0 passed, 1 failed")
        return 1

    def run(name, new, extra=(), mapper_command=mapper, base="base.v"):
        out = os.path.join(args.out, name)
        command = [sys.executable, SCRIPT, "--base", os.path.join(CASE, base), "--new", os.path.join(CASE, new),
                   "--def", os.path.join(CASE, "base.def"), "--spares", os.path.join(CASE, "spares.tsv"),
                   "--liberty", *libs, "--out", out, "--mapper", mapper_command, *extra]
        print(f"eco test {name}: running", flush=True)
        env = dict(os.environ, ECO_MAPPER=mapper)
        result = subprocess.run(command, capture_output=True, text=True, env=env)
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        return result, out

    os.makedirs(args.out, exist_ok=True)

    # Derive, map, place and check the small patch
    started = time.time()
    result, out = run("patch", "new.v")
    reasons = []
    if result.returncode != 0:
        reasons.append(f"exit {result.returncode}: {result.stderr.strip()[-300:]}")
    else:
        edits = [line.rstrip("\n").split("\t") for line in open(os.path.join(out, "edits.tsv"))]
        kinds = [e[0] for e in edits]
        order = ["new_net", "disconnect", "connect"]
        if any(kind not in order for kind in kinds) or kinds != sorted(kinds, key=order.index):
            reasons.append("edit kinds unknown or out of order")
        reference = open(os.path.join(out, "reference.v")).read()
        if not re.search(r"(?m)^\s*DFFHQNx1_ASAP7_75t_L\s+spare_0_8\s*\(", reference):
            reasons.append("the reference netlist does not name the new register as its spare flop")
        if "\\u_core.toggle$_DFF_P_ " in reference:
            reasons.append("the reference netlist keeps the new register's own name")
        connected = {(e[1], e[2]) for e in edits if e[0] == "connect"}
        for pin in (("\\u_core.r1$_DFF_P_", "D"), ("\\u_core.r2$_DFFE_PP_", "D"), ("spare_0_8", "D"),
                    ("spare_0_8", "QN")):
            if pin not in connected:
                reasons.append(f"no connect of {pin[0]} {pin[1]}")
        summary = open(os.path.join(out, "summary.txt")).read()
        if "self-check: PASS" not in summary:
            reasons.append("summary lacks a passed self-check")
        if "u_core.toggle$_DFF_P_ on spare_0_8" not in summary:
            reasons.append("new flop not on the spare flop")
        rows = open(os.path.join(out, "map.tsv")).read().splitlines()
        if len(rows) != 5:
            reasons.append(f"map.tsv has {len(rows) - 1} spares, expected 4")
    verdict("patch", not reasons, "; ".join(reasons), started)

    # Leave an unchanged design alone
    started = time.time()
    result, out = run("unchanged", "same.v")
    ok = result.returncode == 0 and "no key point changed" in result.stdout \
        and os.path.getsize(os.path.join(out, "edits.tsv")) == 0
    verdict("unchanged", ok, f"exit {result.returncode}, {result.stdout.strip()[-200:]}", started)

    # Stop where no spare lies within reach
    started = time.time()
    result, out = run("reach", "new.v", ["--reach", "1"])
    ok = result.returncode == 1 and "spare within 1.0 um of (" in result.stderr and "for patch gate" in result.stderr
    verdict("reach", ok, f"exit {result.returncode}, {result.stderr.strip()[-300:]}", started)
    print(f"    {result.stderr.strip()}")

    # Refuse a new flop behind a clock gate
    started = time.time()
    result, out = run("gated_flop", "new_gated.v")
    ok = result.returncode == 1 and "not supported" in result.stderr
    verdict("gated_flop", ok, f"exit {result.returncode}, {result.stderr.strip()[-300:]}", started)
    print(f"    {result.stderr.strip()}")

    # Catch a wrong gate in the mapped patch
    started = time.time()
    result, out = run("self_check", "new.v", mapper_command=f"{sys.executable} {BAD_MAPPER}")
    ok = result.returncode == 1 and "self-check failed" in result.stderr
    verdict("self_check", ok, f"exit {result.returncode}, {result.stderr.strip()[-300:]}", started)
    print(f"    {result.stderr.strip()}")

    # Fail on a missing input
    started = time.time()
    result, out = run("missing_input", "new.v", base="no_such_base.v")
    ok = result.returncode == 1 and "missing input" in result.stderr
    verdict("missing_input", ok, f"exit {result.returncode}, {result.stderr.strip()[-300:]}", started)

    # Take a bank gate and the clock stage's copy of it as one gate
    started = time.time()
    result, out = run("gate_copy", "new.v", base="base_copied.v")
    reasons = []
    if result.returncode != 0:
        reasons.append(f"exit {result.returncode}: {result.stderr.strip()[-300:]}")
    elif "self-check: PASS" not in open(os.path.join(out, "summary.txt")).read():
        reasons.append("summary lacks a passed self-check")
    verdict("gate_copy", not reasons, "; ".join(reasons), started)

    # Refuse a gate copy without its original
    started = time.time()
    result, out = run("orphan_copy", "new.v", base="base_orphan_copy.v")
    ok = result.returncode == 1 and "have no original" in result.stderr
    verdict("orphan_copy", ok, f"exit {result.returncode}, {result.stderr.strip()[-300:]}", started)
    print(f"    {result.stderr.strip()}")

    # Refuse a reference rename whose register is not in the netlist
    started = time.time()
    spec = importlib.util.spec_from_file_location("eco_patch", SCRIPT)
    eco_patch = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(eco_patch)
    try:
        eco_patch.write_reference(os.path.join(CASE, "new.v"), [("\\u_core.no_such$_DFF_P_", "spare_0_8")],
                                  os.path.join(args.out, "bad_reference.v"))
        ok, reason = False, "no error"
    except eco_patch.EcoError as error:
        ok, reason = "0 instances named" in str(error), str(error)
        print(f"    {error}")
    verdict("reference_missing", ok, reason, started)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
