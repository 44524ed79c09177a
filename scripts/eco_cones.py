#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed registers, as Tcl data for the ECO stage.

Cones end at registers, clock gates, macros and input ports, which the ECO
stage finds in the routed database by name; the nets inside are new.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|ASYNC)|^fake")
TIE = re.compile(r"^TIE(HI|LO)")

CELL_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN_RE = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT_RE = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)\s*;")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        if current is None:
            match = PORT_RE.match(line)
            if match:
                direction, width, name = match.groups()
                name = unescape(name)
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
                continue
            match = CELL_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = (unescape(match.group(2)), match.group(1), {})
            continue
        match = PIN_RE.match(line)
        if match:
            current[2][match.group(1)] = unescape(match.group(2).strip())
        elif line.strip() == ");":
            cells[current[0]] = (current[1], current[2])
            current = None
    return cells, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    cells, ports = read_netlist(args.netlist)

    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco cones: no LEF view of {master} ({name})")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    roots = []
    for line in open(args.points):
        kind, name = line.split(maxsplit=1)
        name = name.strip()
        if kind == "register":
            if name not in cells or "D" not in cells[name][1]:
                sys.exit(f"eco cones: register {name} has no D pin in the new netlist")
            roots.append(("register", name, cells[name][1]["D"]))
        elif kind == "output":
            if ports.get(name) != "output":
                sys.exit(f"eco cones: {name} is no output of the new netlist")
            roots.append(("output", name, name))
        else:
            sys.exit(f"eco cones: unknown point {line.strip()}")

    # trace back to registers, clock gates, macros, ties and input ports
    copied = {}
    leaves = {}
    order = []
    pending = [net for _, _, net in roots]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net) == "input":
                leaves[net] = ("port", net)
                continue
            sys.exit(f"eco cones: net {net} has no driver")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if SEQUENTIAL.match(master):
            leaves[net] = ("pin", f"{cell}/{pin}")
            continue
        if cell not in copied:
            copied[cell] = master
            order.append(cell)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[master]:
                pending.append(other_net)

    # new names for the copied cells and the nets inside the cones
    cell_names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(sorted(order))}
    net_names = {}
    for cell in sorted(order):
        for pin, net in cells[cell][1].items():
            if net not in leaves and net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"

    def reference(net):
        if net in leaves:
            return list(leaves[net])
        return ["new", net_names[net]]

    def braced(words):
        return "{" + " ".join("{" + word + "}" for word in words) + "}"

    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist} and {args.points}\n")
        out.write("set eco_cells {\n")
        for cell in sorted(order):
            master, pins = cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                connections.append(braced([pin, *reference(net)]))
            out.write(f"  {{{cell_names[cell]} {master} {{{cell}}} {{{' '.join(connections)}}}}}\n")
        out.write("}\nset eco_roots {\n")
        for kind, name, net in roots:
            out.write(f"  {braced([kind, name, *reference(net)])}\n")
        out.write("}\n")

    summary = {
        "points": [[kind, name] for kind, name, _ in roots],
        "cells": len(order),
        "nets_inside": len(net_names),
        "leaves": sorted(f"{kind} {name}" for kind, name in leaves.values()),
        "masters": dict(sorted(defaultdict(int, {m: sum(1 for c in order if cells[c][0] == m) for m in set(copied.values())}).items())),
        "cones": {},
    }
    for kind, name, net in roots:
        members = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in leaves or current not in driver:
                continue
            cell = driver[current][0]
            if cell in members or cell not in copied:
                continue
            members.add(cell)
            stack.extend(n for p, n in cells[cell][1].items() if p not in outputs[cells[cell][0]])
        summary["cones"][name] = len(members)
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"eco cones: {len(roots)} points, {len(order)} cells, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
