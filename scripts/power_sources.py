#!/usr/bin/env python3
"""Writes the supply feed points of the block for sign-off's drop analysis."""
import argparse
import re
import sys


def read_pins(path, nets):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not pins:
        sys.exit(f"{path}: no UNITS or PINS section")
    scale = float(units.group(1))
    straps = {net: [] for net in nets}
    for block in re.split(r"\n\s*- ", pins.group(1)):
        name = block.split()[0] if block.split() else ""
        if name not in nets:
            continue
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", port)
            if not place:
                sys.exit(f"{path}: pin {name} has a port without a placement in orientation N")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                straps[name].append((layer, (origin_x + int(x0)) / scale, (origin_y + int(y0)) / scale,
                                     (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="feed points along each strap, um")
    parser.add_argument("--first", type=float, default=20.0, help="first feed point from the strap's end, um")
    parser.add_argument("--centred", action="store_true",
                        help="as many rows as the strap holds at the pitch, centred on it, in place of --first")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    straps = read_pins(args.def_file, args.nets)
    lines = [
        "# supply feed points, one a bump site on every top-layer strap of the block pins;",
        f"# written by scripts/power_sources.py from the routed DEF, {args.pitch:g} um apart along each strap"
        + (", the rows centred on the die" if args.centred else ""),
        "[power]",
    ]
    for net in args.nets:
        points = []
        for layer, x0, y0, x1, y1 in straps[net]:
            if layer != args.layer or (y1 - y0) < 4 * (x1 - x0):
                continue
            x = round((x0 + x1) / 2, 3)
            if args.centred:
                rows = int((y1 - y0) // args.pitch) + 1
                y = round(y0 + ((y1 - y0) - (rows - 1) * args.pitch) / 2, 3)
                last = y + (rows - 1) * args.pitch + 1e-6
            else:
                y = y0 + args.first
                last = y1 - args.first / 2
            while y <= last:
                points.append(f'["{layer}", {x:.3f}, {y:.3f}]')
                y += args.pitch
        if not points:
            sys.exit(f"{args.def_file}: no {args.layer} strap of {net} among the block pins")
        lines.append(f"sources.{net} = [" + ", ".join(points) + "]")
        print(f"{net}: {len(points)} feed points on {args.layer}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
