#!/usr/bin/env python3
# chebec_cbf abstract obstructions

import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: abstract.py SHAPES_LEF OUT_LEF")
    lines = open(sys.argv[1]).read().splitlines()

    # Find the outline, the supply pin shapes and the grown obstructions
    size = None
    supply_rects = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if section == "pin" and pin in ("VDD", "VSS"):
                supply_rects.append(rect)
            elif section == "obs":
                obstructions.setdefault(layer, []).append(rect)
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
    if size is None or not supply_rects or "M8" not in obstructions:
        sys.exit("abstract.py: no size, supply pins or M8 shapes in " + sys.argv[1])

    # Block M1 to M7 over the whole die
    # The chip's router may not pass over the block on its signal layers, so
    # each is closed. The pins lie on the die edge inside that area.
    width, height = size
    kept = {name: [(0.0, 0.0, width, height)] for name in SIGNAL_LAYERS}

    # Keep M8 where the straps are, and M9 metal outside the supply pins
    # The grown M9 shapes also cover the pins and the gaps between them, so
    # only those that miss every pin are kept.
    kept["M8"] = obstructions["M8"]
    kept["M9"] = [rect for rect in obstructions.get("M9", [])
                  if not any(overlaps(rect, pin_rect) for pin_rect in supply_rects)]

    # Write the abstract with the new obstructions
    output = []
    in_obs = False
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
            output.append(line)
            for name in SIGNAL_LAYERS + ["M8", "M9"]:
                if not kept[name]:
                    continue
                output.append("    LAYER %s ;" % name)
                for rect in kept[name]:
                    output.append("     RECT  %s ;" % " ".join("%g" % value for value in rect))
            continue
        if in_obs:
            if line.strip() == "END":
                in_obs = False
                output.append(line)
            continue
        output.append(line)
    if not any(line.strip() == "OBS" for line in lines):
        sys.exit("abstract.py: no OBS section in " + sys.argv[1])
    open(sys.argv[2], "w").write("\n".join(output) + "\n")
    counts = ", ".join("%s %d" % (name, len(kept[name])) for name in SIGNAL_LAYERS + ["M8", "M9"])
    print("abstract: %.3f x %.3f um, obstructions by layer: %s" % (width, height, counts))


main()
