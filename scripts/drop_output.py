#!/usr/bin/env python3
"""Copy of a flat netlist with one output port turned into a wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output.py NETLIST PORT OUT")
    netlist, port, out = sys.argv[1:]
    with open(netlist) as handle:
        text = handle.read()

    # Take the port out of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_output: no module header in {netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_output: {port} is not a port of {netlist}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declare it as a wire
    text, count = re.subn(rf"\boutput(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;",
                          lambda match: f"wire{match.group(1) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_output: no output declaration of {port}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"drop_output: {port} is a wire in {out}")


if __name__ == "__main__":
    main()
