#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: every file, what made it, and the run and commit it comes from."""

import argparse
import fnmatch
import hashlib
import json
import subprocess
import sys
from pathlib import Path

MADE_BY = [
    ("cfm_top.gds", "merged GDS of the final layout, copied from the flow"),
    ("cfm_top.lef", "abstract, written by the router from the final DEF (flow/handoff.tcl)"),
    ("cfm_top.v", "routed netlist without fill, decap and tap cells, copied from the flow"),
    ("cfm_top.physical.v", "routed netlist with every cell and the supply connections, written by the router "
                           "from the final DEF (flow/handoff.tcl)"),
    ("cfm_top.spef", "parasitics extracted by the sign-off run, which times SS, TT and FF with them"),
    ("cfm_top_*_*.lib", "timing model of one mode and corner, from the committed constraints without "
                        "set_driving_cell (flow/handoff.tcl)"),
    ("cfm_top_*_*.sdc", "constraints of one mode and corner that stand alone, resolved by scripts/handoff_sdc.py "
                        "from the committed constraints timed on the final layout (flow/handoff_sdc.tcl)"),
    ("skew_schedule.rst", "skew schedule of the same layout, copied from {schedule}"),
    ("reports/timing/*/*/*.rpt", "sign-off timing reports of one mode and corner, copied"),
    ("reports/timing/summary.txt", "sign-off timing summary (scripts/handoff_reports.py timing)"),
    ("reports/port_budgets.txt", "port budgets and slacks by bus (scripts/handoff_reports.py ports)"),
    ("reports/ports_*.tsv", "budget, resolved delay and slack of every port (scripts/handoff_sdc.py resolve)"),
    ("reports/clocks.txt", "clock insertion delay and clock-path slew (scripts/handoff_reports.py clocks)"),
    ("reports/ir_*.rpt", "IR report of one rail from the sign-off run"),
    ("reports/ir_summary.txt", "drop per rail with the feed model (scripts/handoff_reports.py ir)"),
    ("reports/ir_feed_points.toml", "feed points of the drop analysis, copied from {power}"),
    ("reports/hold_buffers.txt", "hold-buffer area against the budget (scripts/handoff_reports.py cells)"),
    ("reports/sdc_check_*.txt", "timing of the delivered against the committed constraints "
                                "(scripts/handoff_sdc.py compare)"),
    ("reports/model_exceptions_*.txt", "exceptions that the timing model leaves out "
                                       "(scripts/handoff_exceptions.py)"),
    ("reports/netlists.txt", "the two netlists compared (scripts/handoff_netlists.py)"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(root, *words):
    result = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"handoff manifest: FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--layout", required=True, help="final layout, without suffix")
    parser.add_argument("--constraints", nargs="+", required=True, help="committed constraints, from the root")
    parser.add_argument("--accept-other-constraints", action="store_true",
                        help="list constraints that differ from the sign-off run's instead of failing")
    parser.add_argument("--schedule", default="doc/skew_schedule.rst", help="committed skew schedule, from the root")
    parser.add_argument("--power", default="signoff/cfm_top.power.toml", help="committed feed points, from the root")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    root = Path(arguments.root)
    handoff = Path(arguments.handoff)
    report_path = Path(arguments.signoff) / "cfm_top" / "report.json"
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff manifest: FAIL cannot read {report_path}: {error}", file=sys.stderr)
        return 2

    # the sign-off run must have read this layout and these constraints
    failures = []
    notes = []
    by_suffix = {Path(name).suffix: (name, value) for name, value in inputs.items() if Path(name).stem == "6_final"}
    for suffix in (".def", ".gds"):
        path = Path(f"{arguments.layout}{suffix}")
        if suffix not in by_suffix:
            failures.append(f"the sign-off run read no {suffix} file")
        elif not path.is_file():
            failures.append(f"{path} is missing")
        elif digest(path) != by_suffix[suffix][1]:
            failures.append(f"{path} is not the layout that the sign-off run read ({by_suffix[suffix][0]})")
    for name in arguments.constraints:
        path = root / name
        if name not in inputs:
            failures.append(f"the sign-off run did not read {name}")
        elif not path.is_file():
            failures.append(f"{path} is missing")
        elif digest(path) != inputs[name]:
            message = f"{name} differs from the file that the sign-off run read"
            (notes if arguments.accept_other_constraints else failures).append(message)

    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [("new      " if line.startswith("??") else "changed  ") + line[3:]
               for line in git(root, "status", "--porcelain").splitlines()]

    lines = ["Hand-off of cfm_top", "",
             f"commit           {commit}",
             f"sign-off run     {Path(arguments.signoff).resolve()} (verdict {report.get('verdict')}, "
             f"release {report.get('release')})",
             f"layout           {Path(arguments.layout).resolve()}.def and .gds, the files that run read", ""]
    if changed:
        lines.append("files of the checkout that are new or differ from the commit:")
        lines += [f"  {name}" for name in changed]
        lines.append("")
    for note in notes:
        lines.append(f"note: {note}")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if notes or failures:
        lines.append("")

    files = sorted(path for path in handoff.rglob("*") if path.is_file() and "work" not in path.relative_to(handoff).parts
                   and path.name != Path(arguments.output).name)
    if not files:
        failures.append(f"{handoff} holds no file")
    lines.append(f"{'file':<44} {'bytes':>11}  {'sha256':<16}  made by")
    for path in files:
        relative = str(path.relative_to(handoff))
        made_by = next((text.format(schedule=arguments.schedule, power=arguments.power) for pattern, text in MADE_BY
                        if fnmatch.fnmatch(relative, pattern)), None)
        if made_by is None:
            failures.append(f"{relative} has no entry in the manifest's list")
            made_by = "unknown"
        lines.append(f"{relative:<44} {path.stat().st_size:>11}  {digest(path)[:16]}  {made_by}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    for failure in failures:
        print(f"handoff manifest: FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
