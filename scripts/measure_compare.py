#!/usr/bin/env python3
# Area and power of two layouts side by side

import argparse
import csv
import sys

UNIT_COLUMNS = ("cells", "area um2", "total mW")
TOTAL_ROWS = ("standard cells (cells of logic)", "standard-cell area um2", "registers", "clock tree cells",
              "clock tree dynamic mW", "registers dynamic mW", "combinational dynamic mW",
              "standard-cell leakage mW", "standard cells total mW")


def read(path):
    units = {}
    totals = {}
    order = []
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        sys.exit(f"measure_compare: cannot read {path}: {error}")
    if not rows or rows[0] != ["section", "row", "column", "value"]:
        sys.exit(f"measure_compare: {path} is no table of make measure")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4:
            sys.exit(f"measure_compare: {path}:{number}: {len(row)} fields, 4 expected")
        section, name, column, value = row
        if section == "units":
            if name not in units:
                units[name] = {}
                order.append(name)
            units[name][column] = value
        elif section == "totals":
            totals[name] = value
    for name in TOTAL_ROWS:
        if name not in totals:
            sys.exit(f"measure_compare: {path} has no total '{name}'")
    if "total" not in units:
        sys.exit(f"measure_compare: {path} has no unit total")
    return units, totals, order


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def cell(value, column):
    if value is None:
        return "-"
    if column == "cells" or column.startswith("standard cells (") or column in ("registers", "clock tree cells"):
        return f"{value:,.0f}"
    if "mW" in column:
        return f"{value:.2f}"
    return f"{value:,.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    args = parser.parse_args()
    before_units, before_totals, before_order = read(args.before)
    after_units, after_totals, after_order = read(args.after)
    names = before_order + [name for name in after_order if name not in before_order]
    names = [name for name in names if name != "total"] + ["total"]
    first, second = args.labels

    # Write the unit table
    print(".. list-table:: Cells, standard-cell area and power by unit")
    print("   :header-rows: 1\n")
    header = ["Unit"] + [f"{column} {label}" for column in UNIT_COLUMNS for label in (first, second)]
    print("   * - " + "\n     - ".join(header))
    for name in names:
        fields = [name]
        for column in UNIT_COLUMNS:
            for units in (before_units, after_units):
                fields.append(cell(number(units.get(name, {}).get(column)), column))
        print("   * - " + "\n     - ".join(fields))
    print()

    # Write the totals
    print(".. list-table:: Totals")
    print("   :header-rows: 1\n")
    print(f"   * - Figure\n     - {first}\n     - {second}\n     - Change")
    for name in TOTAL_ROWS:
        old = number(before_totals[name])
        new = number(after_totals[name])
        change = "-" if not old else f"{100.0 * (new - old) / old:+.1f}%"
        print(f"   * - {name}\n     - {cell(old, name)}\n     - {cell(new, name)}\n     - {change}")


if __name__ == "__main__":
    main()
