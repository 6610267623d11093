#!/usr/bin/env python3
"""Directed angle cases against hand-worked codewords."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import cbf_angles
import directed_cases


def wrapping_psi_index(result, bits):
    """psi index that wraps like phi instead of saturating."""
    angle = result["angle"] >> (cbf_angles.ANGLE_BITS - 2 - bits)
    return angle & ((1 << bits) - 1)


def main():
    if "--wrap-psi" in sys.argv[1:]:
        print("psi index wraps on purpose")
        cbf_angles.psi_index = wrapping_psi_index
    failures = 0
    for item in directed_cases.CASES:
        result = cbf_angles.tone_angles(item["v"], item["cfg"])
        good = (len(result["phi"]) == len(item["phi"])
                and len(result["psi"]) == len(item["psi"]))
        if good:
            good = all(directed_cases.allowed(e, g)
                       for e, g in zip(item["phi"], result["phi"]))
            good = good and all(directed_cases.allowed(e, g)
                                for e, g in zip(item["psi"], result["psi"]))
        print("%-28s %s phi %s psi %s" % (item["name"], "ok  " if good else "FAIL",
                                          result["phi"], result["psi"]))
        if not good:
            print("    expected phi %s psi %s" % (item["phi"], item["psi"]))
            failures += 1
    print("directed cases: %d, failures: %d" % (len(directed_cases.CASES), failures))
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
