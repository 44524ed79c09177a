#!/usr/bin/env python3
"""Write the hand-off reports from a sign-off run, the clock arrival tables and the hand-off timing tables."""

import argparse
import json
import re
import shutil
import statistics
import sys
from pathlib import Path

TIMING_REPORTS = ("setup.rpt", "hold.rpt", "max_slew.rpt", "max_capacitance.rpt", "min_period.rpt",
                  "min_pulse_width.rpt")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_report(signoff):
    path = Path(signoff) / "cfm_top" / "report.json"
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")


def check_item(report, check, name):
    if check not in report.get("checks", {}):
        raise InputError(f"the sign-off report has no {check} check")
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item
    raise InputError(f"the sign-off report has no item {check} {name}")


def read_arrivals(path, definition=None):
    """Design records and pin records of one clock arrival table."""
    design = {}
    pins = []
    lines = read_text(path).splitlines()
    if not lines or not lines[-1].startswith("end\t"):
        raise InputError(f"{path}: no end record, the table is cut short")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        if fields[0] == "design" and len(fields) == 3:
            design[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 11:
            clock, kind, direction, cell, role, early, late, rise, fall, name = fields[1:]
            try:
                late_value = None if late == "none" else float(late)
                slew = max(float(rise), float(fall))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line}'")
            pins.append({"clock": clock, "kind": kind, "direction": direction, "cell": cell, "role": role,
                         "late": late_value, "slew": slew, "name": name})
        elif fields[0] in ("macro_pin", "count", "limit"):
            continue
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    for key in ("corner", "mode", "def", "def_stamp"):
        if key not in design:
            raise InputError(f"{path}: no design record '{key}'")
    if definition is not None:
        stat = Path(definition).stat()
        if Path(design["def"]).resolve() != Path(definition).resolve() or \
                design["def_stamp"] != f"{stat.st_size} {int(stat.st_mtime)}":
            raise InputError(f"{path} was timed on {design['def']} ({design['def_stamp']}), "
                             f"not on {definition} as it is now")
    if not pins:
        raise InputError(f"{path}: no clock pin")
    return design, pins


def insertion(pins, clock, kinds):
    """Count, untimed count, mean, earliest and latest late arrival of the sinks of one clock."""
    sinks = [pin for pin in pins if pin["clock"] == clock and pin["kind"] in kinds and pin["direction"] == "in"]
    timed = [pin for pin in sinks if pin["late"] is not None]
    if not timed:
        return {"count": len(sinks), "untimed": len(sinks)}
    latest = max(timed, key=lambda pin: pin["late"])
    earliest = min(timed, key=lambda pin: pin["late"])
    return {"count": len(sinks), "untimed": len(sinks) - len(timed),
            "mean": statistics.fmean(pin["late"] for pin in timed),
            "earliest": earliest["late"], "earliest_pin": earliest["name"],
            "latest": latest["late"], "latest_pin": latest["name"]}


def timing(arguments):
    report = read_report(arguments.signoff)
    out = Path(arguments.out_dir)
    lines = [f"Timing of the sign-off run in {arguments.signoff}, verdict {report.get('verdict')}", ""]
    for mode in arguments.modes:
        for corner in arguments.corners:
            source = Path(arguments.signoff) / "cfm_top" / "timing" / mode / corner
            target = out / mode / corner
            target.mkdir(parents=True, exist_ok=True)
            for name in TIMING_REPORTS:
                if not (source / name).is_file():
                    raise InputError(f"{source / name} is missing")
                shutil.copyfile(source / name, target / name)
            lines.append(f"mode {mode} at {corner}")
            for item_name in ("setup", "hold", "output_setup", "output_hold", "pulse_width", "min_period"):
                item = check_item(report, "slack", f"{item_name}/{mode}/{corner}")
                lines.append(f"  {item['status']:<5} {item_name:<13} {item['text']}")
            for item_name in ("slew", "capacitance"):
                item = check_item(report, "electrical", f"{item_name}/{mode}/{corner}")
                lines.append(f"  {item['status']:<5} {item_name:<13} {item['text']}")
            lines.append("")
    (out / "summary.txt").write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def ports(arguments):
    lines = ["Port budgets and slacks, from the committed constraints timed on the final layout", ""]
    for path in arguments.tables:
        rows = read_text(path).splitlines()
        if not rows or not rows[0].startswith("port\t"):
            raise InputError(f"{path}: no header")
        groups = {}
        for number, row in enumerate(rows[1:], 2):
            fields = row.split("\t")
            if len(fields) != 9:
                raise InputError(f"{path}:{number}: cannot read '{row}'")
            port, direction, clock, side, budget, _, reference, _, slack = fields
            group = groups.setdefault((bus(port), direction, clock), {"ports": set(), "budget": {}, "worst": {}})
            group["ports"].add(port)
            group["budget"].setdefault(side, set()).add(budget)
            group["reference"] = reference
            if slack != "none":
                value = float(slack)
                if side not in group["worst"] or value < group["worst"][side][0]:
                    group["worst"][side] = (value, port)
        if not groups:
            raise InputError(f"{path}: no port")
        lines.append(f"{Path(path).stem}")
        lines.append(f"  {'ports':<22} {'dir':<6} {'clock':<9} {'max':>6} {'min':>5} {'setup slack':>12} "
                     f"{'hold slack':>11}  worst setup and hold port")
        for (name, direction, clock), group in sorted(groups.items(), key=lambda entry: (entry[0][2], entry[0][1],
                                                                                         entry[0][0])):
            width = len(group["ports"])
            label = f"{name}[{width - 1}:0]" if width > 1 else name
            budgets = ["/".join(sorted(group["budget"].get(side, {"-"}))) for side in ("max", "min")]
            slacks = [f"{group['worst'][side][0]:.1f}" if side in group["worst"] else "untimed" for side in
                      ("max", "min")]
            worst_ports = " ".join(group["worst"][side][1] if side in group["worst"] else "-" for side in
                                   ("max", "min"))
            lines.append(f"  {label:<22} {direction:<6} {clock:<9} {budgets[0]:>6} {budgets[1]:>5} {slacks[0]:>12} "
                         f"{slacks[1]:>11}  {worst_ports}")
        references = sorted({(clock, group["reference"]) for (_, _, clock), group in groups.items()})
        for clock, reference in references:
            lines.append(f"  {clock} budgets in ps from the arrival of {clock} at {reference}")
        lines.append("")
    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


def clocks(arguments):
    lines = ["Clock insertion delay and clock-path slew, late arrivals in ps, from the clock arrival tables", ""]
    for path in arguments.arrivals:
        design, pins = read_arrivals(path, arguments.definition)
        lines.append(f"mode {design['mode']} at {design['corner']} ({Path(path).name})")
        for clock in sorted({pin["clock"] for pin in pins}):
            for label, kinds in (("registers", ("flop", "latch")), ("macro clock pins", ("macro",))):
                figures = insertion(pins, clock, kinds)
                if figures["count"] == 0:
                    continue
                if "mean" not in figures:
                    lines.append(f"  {clock:<9} {label:<17} {figures['count']:>6}, none timed")
                    continue
                untimed = f", {figures['untimed']} untimed" if figures["untimed"] else ""
                lines.append(f"  {clock:<9} {label:<17} {figures['count']:>6}{untimed}: mean {figures['mean']:.1f}, "
                             f"earliest {figures['earliest']:.1f}, latest {figures['latest']:.1f} at "
                             f"{figures['latest_pin']}")
            tree = [pin for pin in pins if pin["clock"] == clock]
            worst = max(tree, key=lambda pin: pin["slew"])
            lines.append(f"  {clock:<9} {'slew':<17} {len(tree):>6} pins: worst {worst['slew']:.1f} at {worst['name']}")
        lines.append("")
    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(lines))
    return 0


def feed_points(power_toml):
    text = read_text(power_toml)
    found = {}
    for rail, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", text, re.MULTILINE):
        points = [(layer, float(x), float(y)) for layer, x, y in
                  re.findall(r"\[\"(\w+)\",\s*(-?[\d.]+),\s*(-?[\d.]+)\]", body)]
        if not points:
            raise InputError(f"{power_toml}: no point for {rail}")
        found[rail] = points
    if not found:
        raise InputError(f"{power_toml}: no sources")
    return found


def spacing(values):
    ordered = sorted(set(values))
    steps = sorted({round(second - first, 3) for first, second in zip(ordered, ordered[1:])})
    return steps


def ir(arguments):
    report = read_report(arguments.signoff)
    points = feed_points(arguments.power)
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["Static IR drop of the sign-off run, per rail", ""]
    for rail in sorted(points):
        log = Path(arguments.signoff) / "cfm_top" / "ir" / f"{rail}.log"
        text = read_text(log)
        section = re.search(r"#+ IR report #+\n(.*?)\n#+", text, re.DOTALL)
        if not section:
            raise InputError(f"{log}: no IR report section")
        (out / f"ir_{rail}.rpt").write_text(section.group(0) + "\n")
        item = check_item(report, "ir", f"drop/{rail}")
        layers = sorted({layer for layer, _, _ in points[rail]})
        steps_x = spacing(x for _, x, _ in points[rail])
        steps_y = spacing(y for _, _, y in points[rail])
        lines.append(f"{rail}: {item['status']} {item['text']}")
        for row in section.group(1).splitlines():
            if re.match(r"(Supply voltage|Worstcase voltage|Average IR drop|Worstcase IR drop|Percentage drop)", row):
                lines.append(f"  {row.strip()}")
        lines.append(f"  feed: {len(points[rail])} points on {', '.join(layers)}, columns {steps_x} um apart, "
                     f"rows {steps_y} um apart")
        lines.append("")
    lines.append(f"feed points from {arguments.power}; every point is an ideal source at the supply voltage")
    (out / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def cells(arguments):
    text = read_text(arguments.log)
    wanted = {"hold buffers": None, "SLVT": None}
    for line in text.splitlines():
        match = re.match(r"^(pass|FAIL) (hold buffers|SLVT) (.*)$", line)
        if match:
            wanted[match.group(2)] = line
    missing = [name for name, line in wanted.items() if line is None]
    if missing:
        raise InputError(f"{arguments.log}: no result for {', '.join(missing)}")
    hold = re.search(r"hold buffers ([\d.]+)% of standard-cell area \((\d+) cells.*?, ([\d.]+) um2\), limit under "
                     r"([\d.]+)%", wanted["hold buffers"])
    if not hold:
        raise InputError(f"{arguments.log}: cannot read '{wanted['hold buffers']}'")
    total = re.search(r"^(\d+) standard cells of ([\d.]+) um2", text, re.MULTILINE)
    if not total:
        raise InputError(f"{arguments.log}: no standard-cell total")
    share, count, area, limit = hold.groups()
    lines = ["Hold buffers against the budget, from the cell check of the sign-off run", "",
             f"standard cells       {int(total.group(1)):>8} cells {float(total.group(2)):>10.1f} um2 "
             "(fill, decap and tap cells left out)",
             f"hold buffers         {int(count):>8} cells {float(area):>10.1f} um2",
             f"share of area        {float(share):>8.2f} %, budget under {float(limit):g} %",
             "", wanted["hold buffers"], wanted["SLVT"]]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)

    timing_parser = actions.add_parser("timing", help="copy the timing reports and summarize them")
    timing_parser.add_argument("--signoff", required=True)
    timing_parser.add_argument("--modes", nargs="+", required=True)
    timing_parser.add_argument("--corners", nargs="+", required=True)
    timing_parser.add_argument("--out-dir", required=True)

    ports_parser = actions.add_parser("ports", help="port budgets and slacks by bus")
    ports_parser.add_argument("--tables", nargs="+", required=True)
    ports_parser.add_argument("-o", "--output", required=True)

    clocks_parser = actions.add_parser("clocks", help="insertion delay and slew from the arrival tables")
    clocks_parser.add_argument("--arrivals", nargs="+", required=True)
    clocks_parser.add_argument("--def", dest="definition", required=True, help="the layout the tables must come from")
    clocks_parser.add_argument("-o", "--output", required=True)

    ir_parser = actions.add_parser("ir", help="drop per rail with the feed model")
    ir_parser.add_argument("--signoff", required=True)
    ir_parser.add_argument("--power", required=True, help="feed points of the drop analysis")
    ir_parser.add_argument("--out-dir", required=True)

    cells_parser = actions.add_parser("cells", help="hold-buffer area against the budget")
    cells_parser.add_argument("--log", required=True)
    cells_parser.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        return {"timing": timing, "ports": ports, "clocks": clocks, "ir": ir, "cells": cells}[arguments.action](arguments)
    except InputError as error:
        print(f"handoff reports: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
