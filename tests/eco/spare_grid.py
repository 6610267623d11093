#!/usr/bin/env python3
# Spare list on a regular grid

import argparse

GROUP = [
    "INVx1_ASAP7_75t_L", "INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L",
    "NOR2x1_ASAP7_75t_L", "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L",
    "OAI22x1_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L", "XNOR2x1_ASAP7_75t_L", "AO22x1_ASAP7_75t_L",
    "DFFHQNx1_ASAP7_75t_L",
]


def main():
    parser = argparse.ArgumentParser(description="Write a spare list with one group at each grid point.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=float, default=517.32)
    parser.add_argument("--y-low", type=float, default=4.0)
    parser.add_argument("--y-high", type=float, default=46.0)
    parser.add_argument("--pitch-x", type=float, default=30.0)
    parser.add_argument("--pitch-y", type=float, default=14.0)
    parser.add_argument("--omit", nargs="*", default=[], help="masters left out of every group")
    args = parser.parse_args()
    rows = []
    column = 0
    x = args.pitch_x / 2
    while x < args.width:
        row = 0
        y = args.y_low
        while y <= args.y_high:
            offset = 0.0
            for index, master in enumerate(GROUP):
                if master in args.omit:
                    continue
                rows.append((f"spare_{column}_{row}_{index}", master, x + offset, y))
                offset += 1.0
            row += 1
            y += args.pitch_y
        column += 1
        x += args.pitch_x
    with open(args.out, "w") as handle:
        handle.write("instance\tmaster\tx_um\ty_um\n")
        for name, master, x, y in rows:
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\n")
    print(f"spare_grid: {len(rows)} spares in {column} columns written to {args.out}")


if __name__ == "__main__":
    main()
