#!/usr/bin/env python3
# chebec_cbf port slack against sign-off

import os
import re
import sys

GROUPS = [
    ("ch_in", "ch_* inputs"),
    ("ch_out", "ch_ready"),
    ("rpt_in", "rpt_ready"),
    ("rpt_out", "rpt_* outputs"),
    ("west_in", "reset and scan inputs"),
    ("west_out", "scan_out"),
]
SIGNOFF_TOLERANCE_PS = 0.5
MODEL_TOLERANCE_PS = 15.0


def group_of(name, direction):
    prefix = "ch" if name.startswith("ch_") else "rpt" if name.startswith("rpt_") else "west"
    return prefix + ("_in" if direction == "input" else "_out")


def read_signoff(path):
    """Worst slack (ps) of each port group from sign-off's timing table."""
    directions = {}
    slacks = {}
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port" and len(fields) >= 3:
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7:
                    raise ValueError("%s: unread slack line: %s" % (path, line.strip()))
                rows.append(fields)
    lines = len(rows)
    for fields in rows:
        check = "setup" if fields[1] == "max" else "hold"
        endpoint, startpoint = fields[5], fields[6]
        value = float(fields[4]) * 1000.0
        for port in (startpoint, endpoint):
            if port in directions:
                key = (group_of(port, directions[port]), check)
                slacks[key] = min(value, slacks.get(key, value))
    if not directions or not lines:
        raise ValueError("%s: no port or slack lines" % path)
    return slacks


def read_log(path):
    """Slack lines of one port_timing.tcl session, by kind."""
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("slack", "endpoint_slack"):
                if len(words) != 7:
                    raise ValueError("%s: unread slack line: %s" % (path, line.strip()))
                kind, view, mode, corner, group, check, value = words
                found[(kind, view, mode, corner, group, check)] = None if value == "none" else float(value)
    if not found:
        raise ValueError("%s: no slack lines" % path)
    return found


def text(value):
    return "-" if value is None else "%.1f" % value


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: port_table.py SIGNOFF_TIMING_DIR LOG...")
    timing_dir = sys.argv[1]
    failures = []
    try:
        measured = {}
        for path in sys.argv[2:]:
            measured.update(read_log(path))
        signoff = {}
        for mode in ("func", "shift"):
            for corner in ("ss", "ff"):
                table = read_signoff(os.path.join(timing_dir, mode, corner.upper(), "sta.tsv"))
                for (group, check), value in table.items():
                    signoff[(mode, corner, group, check)] = value
    except (OSError, ValueError) as error:
        print("FAIL ports: %s" % error)
        sys.exit(1)

    # Hold the view constraints on the netlist to sign-off's slack
    # Every group, check, mode and corner must agree, or the plain budgets
    # are not the ones that sign-off judged.
    compared = 0
    differing = 0
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            for group, label in GROUPS:
                for check in ("setup", "hold"):
                    own = measured.get(("endpoint_slack", "netlist", mode, corner, group, check))
                    theirs = signoff.get((mode, corner, group, check))
                    compared += 1
                    if (own is None) != (theirs is None) or (own is not None and abs(own - theirs) > SIGNOFF_TOLERANCE_PS):
                        differing += 1
                        failures.append("%s %s %s of %s: %s ps on the views, %s ps at sign-off" %
                                        (mode, corner, check, label, text(own), text(theirs)))
    print("netlist with view constraints: %d of %d group slacks within %.1f ps of sign-off's"
          % (compared - differing, compared, SIGNOFF_TOLERANCE_PS))

    # Set the models' slack beside the netlist's and sign-off's
    # Functional mode, setup at SS and hold at FF, as the chip will time it.
    # The netlist column is the worst path from or to the group, which
    # sign-off does not list where another path is worse at its endpoint.
    print()
    print("Port arcs of the models at the budgets (functional mode, ps)")
    print()
    header = "%-22s %7s %7s %8s %6s   %7s %7s %8s %6s" % (
        "port group", "SS setup", "netlist", "sign-off", "diff", "FF hold", "netlist", "sign-off", "diff")
    print(header)
    print("-" * len(header))
    for group, label in GROUPS:
        cells = []
        for corner, check in (("ss", "setup"), ("ff", "hold")):
            model = measured.get(("slack", "model", "func", corner, group, check))
            netlist = measured.get(("slack", "netlist", "func", corner, group, check))
            theirs = signoff.get(("func", corner, group, check))
            if ("slack", "model", "func", corner, group, check) not in measured:
                failures.append("no %s %s slack of %s from the model" % (corner, check, label))
            difference = None if model is None or theirs is None else model - theirs
            cells += [text(model), text(netlist), text(theirs), "-" if difference is None else "%+.1f" % difference]
            if netlist is not None and model is None:
                failures.append("the %s model has no %s arc for %s, which the netlist times" % (corner, check, label))
            elif model is not None and model < 0:
                failures.append("the %s model gives %s %s slack %.1f ps" % (corner, label, check, model))
            elif model is not None and netlist is not None and abs(model - netlist) > MODEL_TOLERANCE_PS:
                failures.append("the %s model's %s %s differs from the netlist's by %+.1f ps" %
                                (corner, label, check, model - netlist))
        print("%-22s %8s %7s %8s %6s   %7s %7s %8s %6s" % (label, *cells))
    print()

    for failure in failures:
        print("FAIL ports: " + failure)
    if failures:
        sys.exit(1)
    print("PASS ports: view constraints reproduce sign-off's port slack, models within %.0f ps of the netlist" % MODEL_TOLERANCE_PS)


main()
