#!/usr/bin/env python3
"""Feed points of the chip grid on the top's M7 straps"""

import argparse
import re
import sys

BEGIN = "# Feed points, written by scripts/feed_points.py from the top's grid"
END = "# End of feed points"


def read_def(path):
    with open(path) as handle:
        return handle.read()


# Find the M7 pin straps of a supply net
def strap_centers(text, net, units):
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    start = pins.index(f"- {net} ")
    block = pins[start:pins.index(";", start)]
    origin = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if not origin:
        sys.exit(f"feed points: no placement for the {net} pin")
    x0 = int(origin.group(1))
    centers = set()
    for match in re.finditer(r"LAYER M7 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        low, _, high, _ = map(int, match.groups())
        centers.add(x0 + (low + high) // 2)
    return sorted(centers)


# Find the M6 straps of a supply net, as their centre lines
def strap_rows(text, net):
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    start = special.index(f"- {net} ")
    block = special[start:special.index(";\n", start)]
    rows = set()
    for match in re.finditer(r"M6 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
        _, x_low, y_low, x_high, y_high = match.groups()
        if y_high in ("*", y_low):
            rows.add(int(y_low))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--pitch", type=float, default=10.8)
    parser.add_argument("--check", action="store_true", help="fail if the configuration is out of date")
    args = parser.parse_args()

    text = read_def(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = [BEGIN, f"# The chip's M8 straps cross every M7 strap of the block each {args.pitch:g} um."]
    for net in ("VDD", "VSS"):
        xs = strap_centers(text, net, units)
        rows = strap_rows(text, net)
        if not xs or not rows:
            sys.exit(f"feed points: no M7 straps or M6 rows for {net} in {args.def_file}")
        step = int(round(args.pitch * units))
        chosen = [y for y in rows if (y - rows[0]) % step == 0]
        if len(chosen) < 2:
            sys.exit(f"feed points: the {net} M6 rows do not fall every {args.pitch} um")
        points = [f'["M7", {x / units:.3f}, {y / units:.3f}]' for x in xs for y in chosen]
        print(f"feed points: {net} {len(xs)} straps x {len(chosen)} rows = {len(points)} points")
        lines.append(f"power.sources.{net} = [")
        for index in range(0, len(points), 4):
            lines.append("  " + ", ".join(points[index:index + 4]) + ",")
        lines.append("]")
    lines.append(END)
    block = "\n".join(lines) + "\n"

    with open(args.config) as handle:
        config = handle.read()
    if BEGIN in config:
        head = config[:config.index(BEGIN)]
        tail = config[config.index(END) + len(END) + 1:]
    else:
        marker = "\n[vars]"
        if marker not in config:
            sys.exit("feed points: no [vars] table to put the points before")
        head = config[:config.index(marker) + 1]
        tail = config[config.index(marker) + 1:]
    updated = head + block + "\n" + tail.lstrip("\n") if BEGIN not in config else head + block + tail
    if args.check:
        if updated != config:
            sys.exit("feed points: the configuration does not match the grid; run scripts/feed_points.py")
        print("feed points: the configuration matches the grid")
        return
    with open(args.config, "w") as handle:
        handle.write(updated)


if __name__ == "__main__":
    main()
