#!/usr/bin/env python3
# chebec_cbf model wrapper

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: model_wrapper.py NETLIST OUT_V")

    # Take the port declarations of the netlist's top module
    declarations = []
    names = []
    state = "before"
    with open(sys.argv[1]) as handle:
        for line in handle:
            text = line.strip()
            if state == "before":
                if text.startswith("module chebec_cbf "):
                    state = "header" if not text.endswith(");") else "body"
                continue
            if state == "header":
                if text.endswith(");"):
                    state = "body"
                continue
            match = re.match(r"^(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;$", text)
            if match:
                declarations.append(text)
                names.append(match.group(3))
            elif text:
                break
    if not names:
        sys.exit("model_wrapper.py: no ports of chebec_cbf in " + sys.argv[1])

    # Write one instance of the model with every port passed through
    lines = ["module chebec_cbf_model (" + ", ".join(names) + ");"]
    lines += ["  " + declaration for declaration in declarations]
    lines.append("  chebec_cbf u_block (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in names))
    lines.append("  );")
    lines.append("endmodule")
    open(sys.argv[2], "w").write("\n".join(lines) + "\n")
    print("model wrapper: %d ports" % len(names))


main()
