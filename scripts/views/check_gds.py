#!/usr/bin/env python3
# chebec_cbf layout view check

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_gds.py GDS DEF")
    gds, def_file = sys.argv[1:]

    # Read the die from the routed DEF
    unit = None
    die = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                unit = float(words[3])
            elif words and words[0] == "DIEAREA":
                die = [float(words[index]) / unit for index in (2, 3, 6, 7)]
                break
    if die is None:
        print("FAIL gds: no DIEAREA in %s" % def_file)
        sys.exit(1)

    # Read the layout on its own
    print("reading %s" % gds)
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["chebec_cbf"]:
        print("FAIL gds: top cells %s, not chebec_cbf alone" % tops)
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    failures = []
    inside = box.left >= die[0] - 1e-3 and box.bottom >= die[1] - 1e-3 \
        and box.right <= die[2] + 1e-3 and box.top <= die[3] + 1e-3
    if not inside:
        failures.append("shapes reach %s, beyond the die %s" % (box, die))
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram"))
    if empty:
        failures.append("%d empty cells besides the SRAMs, first %s" % (len(empty), empty[0]))
    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        failures.append("no instance in chebec_cbf")
    for failure in failures:
        print("FAIL gds: " + failure)
    if failures:
        sys.exit(1)
    print("PASS gds: chebec_cbf alone on top, %d instances, %d layers, bounding box %.3f x %.3f um within the die" %
          (instances, layout.layers(), box.width(), box.height()))


main()
