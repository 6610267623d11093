#!/usr/bin/env python3
"""Slack and router results of the routed design against signoff/pending."""

import argparse
import pathlib
import re
import sys

MODES = ("func_slow", "func_fast", "shift_slow", "shift_fast")


def read_pending(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in MODES and len(words) > 1 and words[1] == "scan_en":
            # mode scan_en setup_slack S hold_slack H to SETUP_END and HOLD_END
            if len(words) != 10 or words[2:7:2] != ["setup_slack", "hold_slack", "to"] or words[8] != "and":
                raise ValueError(f"unparsed line in {path}: {line}")
            figures[f"{words[0]}.scan_en_setup"] = float(words[3])
            figures[f"{words[0]}.scan_en_hold"] = float(words[5])
        elif words[0] in MODES:
            pairs = words[1:]
            if len(pairs) % 2:
                raise ValueError(f"unparsed line in {path}: {line}")
            for name, value in zip(pairs[::2], pairs[1::2]):
                figures[f"{words[0]}.{name}"] = float(value)
    return figures


def count_markers(path):
    # Each router marker in the report starts with a violation line
    text = path.read_text()
    return len(re.findall(r"^\s*violation type", text, flags=re.MULTILINE | re.IGNORECASE))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flow/reports")
    parser.add_argument("--stage", default="5_route")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    summary = reports / f"{args.stage}_summary.txt"
    drc = reports / f"{args.stage}_drc.rpt"
    pending = read_pending(pathlib.Path(args.pending))
    failures = []

    # Read the timing summary of every mode and corner
    print(f"check_closure: reading {summary}")
    try:
        figures = read_summary(summary)
    except (OSError, ValueError) as error:
        print(f"check_closure: FAIL: {error}")
        return 1
    for mode in MODES:
        for figure in ("setup_wns", "hold_wns"):
            key = f"{mode}.{figure}"
            if key not in figures:
                failures.append(f"{key} missing from {summary}")
                continue
            value = figures[key]
            listed = f"closure-{mode}-{figure}" in pending
            state = "ok" if value >= 0 else ("pending" if listed else "NEGATIVE")
            print(f"check_closure: {mode:10s} {figure:9s} {value:9.1f} ps  {state}")
            if value < 0 and not listed:
                failures.append(f"{key} = {value} ps")

    # Check the paths from scan_en, which only the shift mode times
    for mode in ("shift_slow", "shift_fast"):
        for figure in ("scan_en_setup", "scan_en_hold"):
            key = f"{mode}.{figure}"
            if key not in figures:
                failures.append(f"{key} missing from {summary}")
                continue
            value = figures[key]
            state = "ok" if value >= 0 else "NEGATIVE"
            print(f"check_closure: {mode:10s} {figure:13s} {value:9.1f} ps  {state}")
            if value < 0:
                failures.append(f"{key} = {value} ps")

    # Count the router's markers
    print(f"check_closure: reading {drc}")
    if not drc.exists():
        failures.append(f"{drc} missing")
    else:
        markers = count_markers(drc)
        listed = "closure-router-drc" in pending
        print(f"check_closure: router markers {markers}{' (pending)' if markers and listed else ''}")
        if markers and not listed:
            failures.append(f"{markers} router markers")

    for failure in failures:
        print(f"check_closure: FAIL: {failure}")
    print("check_closure: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
