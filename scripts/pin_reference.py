#!/usr/bin/env python3
"""Writes the signal pins of a layout by edge, in their order along each edge."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (float(value) / scale for value in die.groups())
    pins = []
    for found in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);\s*$", section.group(1), re.S | re.M):
        body = found.group(2)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        layer = re.search(r"\+ LAYER (\S+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        if not layer or not place:
            sys.exit(f"{path}: pin {found.group(1)} has no layer or placement")
        x, y = float(place.group(1)) / scale, float(place.group(2)) / scale
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distances, key=distances.get)
        along = y if edge in ("west", "east") else x
        pins.append((edge, along, found.group(1), layer.group(1), x, y))
    return (x0, y0, x1, y1), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)
    lines = [f"# signal pins of {args.def_file.split('/')[-1]} by edge and in order along it, written by",
             "# scripts/pin_reference.py from release 1.0's final DEF: edge, pin, layer, x, y (um)",
             "die " + " ".join(f"{value:.3f}" for value in die)]
    for edge, along, name, layer, x, y in sorted(pins, key=lambda pin: (pin[0], pin[1], pin[2])):
        lines.append(f"{edge} {name} {layer} {x:.3f} {y:.3f}")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(pins)} signal pins written to {args.output}")


if __name__ == "__main__":
    main()
