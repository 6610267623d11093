#!/usr/bin/env python3
# Mapper that spoils one gate

import os
import re
import subprocess
import sys

SWAPS = {
    "XOR2x1_ASAP7_75t_L": "XNOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L": "XOR2x1_ASAP7_75t_L",
    "NAND2x1_ASAP7_75t_L": "NOR2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L": "NAND2x1_ASAP7_75t_L",
}


def main():
    # Run the real mapper named by ECO_MAPPER, then swap the first gate that has a twin
    out_file = sys.argv[1]
    command = os.environ["ECO_MAPPER"].split() + sys.argv[1:]
    status = subprocess.run(command).returncode
    if status != 0:
        return status
    with open(out_file) as handle:
        text = handle.read()
    pattern = re.compile(r"\b(" + "|".join(SWAPS) + r")\b")
    match = pattern.search(text)
    if match is None:
        print("bad_mapper: no gate to swap", file=sys.stderr)
        return 1
    text = text[:match.start()] + SWAPS[match.group(1)] + text[match.end():]
    with open(out_file, "w") as handle:
        handle.write(text)
    print(f"bad_mapper: swapped the first {match.group(1)} for {SWAPS[match.group(1)]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
