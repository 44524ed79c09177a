#!/usr/bin/env python3
"""Write the layout figures of the integration notes from the clock arrival tables, the hand-off port tables,
the final DEF and the sign-off run."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

from handoff_reports import InputError, bus, feed_points, insertion, read_arrivals, read_text, spacing


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def part(name, lines):
    return [f".. part {name}", ""] + lines + ["", f".. end of part {name}", ""]


def relative(path, root):
    path = os.path.abspath(path)
    root = os.path.abspath(root)
    return path[len(root) + 1:] if path.startswith(root + os.sep) else path


def insertion_part(arrivals, definition):
    rows = []
    untimed = {}
    latest = {}
    for path in arrivals:
        design, pins = read_arrivals(path, definition)
        for clock in sorted({pin["clock"] for pin in pins}):
            registers = insertion(pins, clock, ("flop", "latch"))
            memories = insertion(pins, clock, ("macro",))
            if "mean" not in registers:
                raise InputError(f"{path}: no sink of {clock} is timed")
            memory_cells = (f"{memories['mean']:.1f}", f"{memories['latest']:.1f}") if "mean" in memories else ("-", "-")
            rows.append((clock, design["mode"], design["corner"], registers["count"], f"{registers['mean']:.1f}",
                         f"{registers['latest']:.1f}", memories["count"], *memory_cells))
            if registers["untimed"]:
                untimed.setdefault((clock, design["mode"], registers["untimed"], registers["count"]),
                                   []).append(design["corner"])
            latest[(clock, design["corner"])] = registers["latest_pin"]
    order = {"core_clk": 0, "apb_clk": 1, "scan_clk": 2}
    corners = {"SS": 0, "TT": 1, "FF": 2}
    rows.sort(key=lambda row: (order.get(row[0], 9), row[1], corners.get(row[2], 9)))
    lines = table(("Clock", "Mode", "Corner", "Register pins", "Mean", "Latest", "Memory pins", "Mean",
                   "Latest"), rows)
    if ("core_clk", "SS") in latest:
        lines += ["", f"The latest core_clk register at SS is ``{latest[('core_clk', 'SS')]}``."]
    for (clock, mode, count, total), corners in sorted(untimed.items()):
        lines += ["", f"The timer gave no rising clock edge at {count} of the {total} register clock pins of "
                  f"{clock} in mode {mode} (at {', '.join(corners)}), and these pins are left out above."]
    return lines


def read_ports(path):
    rows = read_text(path).splitlines()
    if not rows or not rows[0].startswith("port\t"):
        raise InputError(f"{path}: no header")
    found = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 9:
            raise InputError(f"{path}:{number}: cannot read '{row}'")
        port, direction, clock, side, budget, _, _, _, slack = fields
        found.append((port, direction, clock, side, float(budget), None if slack == "none" else float(slack)))
    if not found:
        raise InputError(f"{path}: no port")
    return found


def port_part(tables):
    by_case = {}
    for path in tables:
        match = re.search(r"ports_(\w+)_(SS|TT|FF)\.tsv$", str(path))
        if not match:
            raise InputError(f"{path}: the name gives no mode and corner")
        by_case[(match.group(1), match.group(2))] = read_ports(path)
    for needed in (("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")):
        if needed not in by_case:
            raise InputError(f"no port table of mode {needed[0]} at {needed[1]}")

    lines = []
    for mode, wanted in (("func", None), ("shift", ("scan_in", "scan_out"))):
        groups = {}
        for corner in ("SS", "FF"):
            for port, direction, clock, side, budget, slack in by_case[(mode, corner)]:
                name = bus(port)
                if wanted and name not in wanted:
                    continue
                group = groups.setdefault((name, direction, clock), {"ports": set(), "budget": {}, "slack": {}})
                group["ports"].add(port)
                group["budget"].setdefault(side, set()).add(budget)
                if slack is not None:
                    key = (side, corner)
                    group["slack"][key] = min(slack, group["slack"].get(key, slack))
        rows = []
        for (name, direction, clock), group in sorted(groups.items(), key=lambda entry: (entry[0][2], entry[0][1],
                                                                                         entry[0][0])):
            width = len(group["ports"])
            label = f"{name}[{width - 1}:0]" if width > 1 else name
            budget = " / ".join("/".join(f"{value:g}" for value in sorted(group["budget"].get(side, [])))
                                for side in ("max", "min"))
            slacks = [f"{group['slack'][key]:.1f}" if key in group["slack"] else "untimed"
                      for key in (("max", "SS"), ("min", "SS"), ("min", "FF"))]
            rows.append((f"``{label}``", direction, clock, budget, *slacks))
        lines += table(("Ports", "Dir", "Clock", "Budget max / min", "Setup SS", "Hold SS", "Hold FF"), rows)
        lines.append("")
        if mode == "func":
            lines += ["The scan ports above are held idle in func mode, and ``scan_out`` is held at 0 by",
                      "``scan_mode``. In shift mode the scan ports are timed against scan_clk:", ""]
    return lines[:-1]


def read_pins(definition):
    text = read_text(definition)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise InputError(f"{definition}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    left, bottom, right, top = (int(value) for value in die.groups())
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not placed:
            raise InputError(f"{definition}: pin {name} has no layer or place")
        x, y = int(placed.group(1)), int(placed.group(2))
        side = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top - y, "north"))[1]
        along = y if side in ("west", "east") else x
        pins.append((name, side, layer.group(1), along / scale))
    if not pins:
        raise InputError(f"{definition}: no signal pin")
    return pins, (right - left) / scale, (top - bottom) / scale


def pin_part(definition):
    pins, width, height = read_pins(definition)
    groups = {}
    for name, side, layer, along in pins:
        group = groups.setdefault(bus(name), {"count": 0, "sides": set(), "layers": set(), "along": []})
        group["count"] += 1
        group["sides"].add(side)
        group["layers"].add(layer)
        group["along"].append(along)
    rows = []
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    for name, group in sorted(groups.items(), key=lambda entry: (min(order[side] for side in entry[1]["sides"]),
                                                                  min(entry[1]["along"]))):
        label = f"{name}[{group['count'] - 1}:0]" if group["count"] > 1 else name
        rows.append((f"``{label}``", ", ".join(sorted(group["sides"])), " ".join(sorted(group["layers"])),
                     f"{min(group['along']):.2f}", f"{max(group['along']):.2f}"))
    lines = table(("Ports", "Edge", "Layers", "From (um)", "To (um)"), rows)
    lines += ["", f"Positions run along the edge from the die's lower left corner, on a die of {width:.3f} x "
              f"{height:.3f} um."]
    return lines


def supply_part(power, report):
    points = feed_points(power)
    if "ir" not in report.get("checks", {}):
        raise InputError("the sign-off report has no ir check")
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    rows = []
    for rail in sorted(points):
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"the sign-off report has no drop of {rail}")
        drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item["text"])
        if not drop:
            raise InputError(f"cannot read the drop of {rail}: '{item['text']}'")
        layers = sorted({layer for layer, _, _ in points[rail]})
        columns = spacing(x for _, x, _ in points[rail])
        rows_apart = spacing(y for _, _, y in points[rail])
        rows.append((rail, len(points[rail]), ", ".join(layers), "/".join(f"{step:g}" for step in columns),
                     "/".join(f"{step:g}" for step in rows_apart), f"{float(drop.group(1)):.2f}",
                     f"{float(drop.group(3)):.1f}", f"``{drop.group(4)}``"))
    limit = re.search(r"at most ([\d.]+)", next(iter(items.values()))["text"]).group(1)
    lines = table(("Rail", "Points", "Layer", "Columns (um)", "Rows (um)", "Drop (%)", "Drop (mV)", "Worst at"),
                  rows)
    lines += ["", f"The limit of the block's own analysis is {limit}% a rail."]
    return lines


def scan_part(log):
    text = read_text(log)
    rows = []
    for match in re.finditer(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(odd|even)\s+(\d+)\s+(\d+)\s+(\S+)$", text, re.MULTILINE):
        chain, flops, _, parity, lockups, crossings, last = match.groups()
        rows.append((chain, flops, "yes" if parity == "odd" else "no", lockups, f"``{last}``"))
    order = re.search(r"domains in order: (.*)$", text, re.MULTILINE)
    summary = re.search(r"^(\d+) scan flops, .*$", text, re.MULTILINE)
    if not rows or not summary or "scan chains: pass" not in text:
        raise InputError(f"{log}: no passing chain report")
    lines = table(("Chain", "Flops", "Inverts", "Lockups", "Last flop"), rows)
    lines += ["", f"{summary.group(0)}."]
    if order:
        lines.append(f"The chain with lockup latches passes the domains in this order: {order.group(1)}.")
    return lines


def status_part(report, signoff, root):
    figures = report.get("figures", {})
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
            if setup is None or hold is None:
                raise InputError(f"the sign-off report has no slack of mode {mode} at {corner}")
            rows.append((mode, corner, f"{setup * 1000:.1f}", f"{hold * 1000:.1f}"))
    failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
    own = {}
    for line in read_text(Path(signoff) / "own_checks.txt").splitlines():
        match = re.match(r"^([\w-]+): (pass|FAIL)", line)
        if match:
            own[match.group(1)] = match.group(2)
    if not own:
        raise InputError(f"{Path(signoff) / 'own_checks.txt'}: no result of the project's own checks")
    own_failed = [name for name, result in own.items() if result == "FAIL"]
    lines = [f"The sign-off run in ``{relative(signoff, root)}`` gave the verdict {report.get('verdict')}"
             + (f", and its checks {' and '.join(failed)} failed." if failed else "."),
             f"Of the project's own checks ({', '.join(own)}), "
             + (f"{' and '.join(own_failed)} failed." if own_failed else "every one passed.")]
    lines += [""] + table(("Mode", "Corner", "Worst setup (ps)", "Worst hold (ps)"), rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="port tables of the hand-off")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--target", default="integration-figures", help="make target that writes the figures")
    parser.add_argument("--scan-log", help="log of the scan-chain trace, by default scan-chains.log of the sign-off run")
    arguments = parser.parse_args()

    try:
        report_path = Path(arguments.signoff) / "cfm_top" / "report.json"
        try:
            report = json.loads(read_text(report_path))
        except json.JSONDecodeError as error:
            raise InputError(f"{report_path}: {error}")
        lines = [f".. generated by make {arguments.target} (scripts/handoff_figures.py) from the layout "
                 f"{relative(arguments.definition, arguments.root)},",
                 f"   the clock arrival tables in {relative(Path(arguments.arrivals[0]).parent, arguments.root)}, "
                 f"the hand-off port tables and the sign-off run in {relative(arguments.signoff, arguments.root)}",
                 ""]
        lines += part("status", status_part(report, arguments.signoff, arguments.root))
        lines += part("insertion", insertion_part(arguments.arrivals, arguments.definition))
        lines += part("ports", port_part(arguments.ports))
        lines += part("pins", pin_part(arguments.definition))
        lines += part("supply", supply_part(arguments.power, report))
        lines += part("scan", scan_part(Path(arguments.scan_log or Path(arguments.signoff) / "scan-chains.log")))
    except InputError as error:
        print(f"handoff figures: FAIL {error}", file=sys.stderr)
        return 2
    Path(arguments.output).write_text("\n".join(lines))
    print(f"handoff figures: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
