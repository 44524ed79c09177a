#!/usr/bin/env python3
"""Write the delivered constraints of one mode and corner, and compare their timing with the committed ones."""

import argparse
import re
import sys
from pathlib import Path

ALLOWED_QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_lib_cells", "get_nets", "list"}
DELAY_LINE = re.compile(
    r"^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*?) ?-reference_pin \[get_pins \{([^}]+)\}\] "
    r"\[get_ports \{([^}]+)\}\]$")
DELAY_OPTIONS = re.compile(r"^-clock \[get_clocks \{([^}]+)\}\]((?: -(?:min|max|add_delay))*)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_table(path):
    """The records of a timing table, which must be complete."""
    table = {"design": {}, "worst": {}, "reference": {}, "port": {}}
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: no end record, the session did not finish")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "design" and len(fields) == 3:
                table["design"][fields[1]] = fields[2]
            elif kind == "worst" and len(fields) == 3:
                table["worst"][fields[1]] = float(fields[2])
            elif kind == "reference" and len(fields) == 5:
                table["reference"][fields[2]] = (fields[1], float(fields[3]), float(fields[4]))
            elif kind == "port" and len(fields) == 8:
                name, direction, side, clock = fields[1:5]
                if clock == "none":
                    record = None
                else:
                    record = (clock, float(fields[5]), float(fields[6]), float(fields[7]))
                table["port"][(name, side)] = (direction, record)
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    for side in ("max", "min"):
        if side not in table["worst"]:
            raise InputError(f"{path}: no worst {side} slack")
    if not table["port"]:
        raise InputError(f"{path}: no port record")
    return table


def resolve(arguments):
    raw = read_text(arguments.raw).splitlines()
    table = read_table(arguments.table)
    corner = table["design"].get("corner")
    if corner != arguments.corner or table["design"].get("mode") != arguments.mode:
        raise InputError(f"{arguments.table}: mode {table['design'].get('mode')} at {corner}, "
                         f"not {arguments.mode} at {arguments.corner}")

    # port delays by port, side and clock
    kept = []
    delays = {}
    for number, line in enumerate(raw, 1):
        if line.startswith("#"):
            continue
        if "-reference_pin" not in line:
            kept.append(line)
            continue
        match = DELAY_LINE.match(line)
        options = DELAY_OPTIONS.match(match.group(3)) if match else None
        if not options:
            raise InputError(f"{arguments.raw}:{number}: cannot read the port delay '{line}'")
        command, value, _, pin, port = match.groups()
        clock, flags = options.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        if pin not in table["reference"]:
            raise InputError(f"{arguments.table}: no clock arrival for the reference pin {pin}")
        if table["reference"][pin][0] != clock:
            raise InputError(f"{arguments.table}: {pin} carries {table['reference'][pin][0]}, not {clock}")
        for side in sides:
            key = (port, side, clock)
            if key in delays:
                raise InputError(f"{arguments.raw}:{number}: a second {side} delay of {port} on {clock}")
            delays[key] = (command, float(value), pin)

    # resolved delays, grouped by direction and clock
    groups = {}
    for (port, side, clock), (command, value, pin) in delays.items():
        if (port, side) not in table["port"]:
            raise InputError(f"{arguments.table}: no {side} record for {port}")
        direction, record = table["port"][(port, side)]
        early, late = table["reference"][pin][1:]
        credit = 0.0
        if record is not None:
            if record[0] != clock:
                raise InputError(f"{arguments.table}: the worst {side} path of {port} is on {record[0]}, not {clock}")
            credit = record[3]
        if command == "set_input_delay":
            arrival = late if side == "max" else early
            resolved = value + arrival - credit
        else:
            arrival = early if side == "max" else late
            if record is not None and abs(record[2] - arrival) > 0.01:
                raise InputError(f"{arguments.table}: the {side} check of {port} takes {record[2]:.4f} ps of "
                                 f"clock delay, not the reference arrival {arrival:.4f} ps")
            resolved = value - arrival - credit
        groups.setdefault((command, clock, pin), {}).setdefault(port, {})[side] = (value, resolved, credit, record)

    output = [f"# generated by make handoff (scripts/handoff_sdc.py) from {arguments.source}, timed in mode",
              f"# {arguments.mode} at {corner} on the final layout; port delays are resolved to ps from clock arrivals",
              ""]
    output.extend(line for line in kept if line != "")

    for (command, clock, pin), ports in sorted(groups.items()):
        early, late = table["reference"][pin][1:]
        output.append("")
        if command == "set_input_delay":
            output.append(f"# {clock} inputs at {corner}: the budget plus the arrival of {clock} at {pin},")
            output.append(f"# late {late:.4f} ps for -max and early {early:.4f} ps for -min")
        else:
            output.append(f"# {clock} outputs at {corner}: the budget less the arrival of {clock} at {pin},")
            output.append(f"# early {early:.4f} ps for -max and late {late:.4f} ps for -min, and less the")
            output.append("# reconvergence credit of the worst path of the port")
        for port in sorted(ports):
            sides = ports[port]
            notes = []
            for side in ("max", "min"):
                if side not in sides:
                    continue
                value, resolved, credit, record = sides[side]
                if command == "set_output_delay":
                    notes.append(f"{side} budget {value:g}, credit {credit:.4f}" if record
                                 else f"{side} budget {value:g}, no timed path")
                elif credit != 0.0:
                    notes.append(f"{side} budget {value:g}, credit {credit:.4f}")
            if notes:
                output.append(f"# {port}: " + "; ".join(notes))
            for side in ("max", "min"):
                if side in sides:
                    output.append(f"{command} {sides[side][1]:.4f} -clock [get_clocks {{{clock}}}] -{side} "
                                  f"-add_delay [get_ports {{{port}}}]")

    # budgets and slacks of every port, for the reports
    rows = ["port\tdirection\tclock\tside\tbudget\tresolved\treference\tcredit\tslack"]
    for (command, clock, pin), ports in sorted(groups.items()):
        direction = "input" if command == "set_input_delay" else "output"
        for port in sorted(ports):
            for side, (value, resolved, credit, record) in sorted(ports[port].items()):
                slack = f"{record[1]:.4f}" if record else "none"
                rows.append(f"{port}\t{direction}\t{clock}\t{side}\t{value:g}\t{resolved:.4f}\t{pin}\t"
                            f"{credit:.4f}\t{slack}")
    Path(arguments.ports).write_text("\n".join(rows) + "\n")

    text = "\n".join(output) + "\n"
    problems = standalone_problems(text)
    if problems:
        raise InputError("the resolved constraints would not stand alone: " + "; ".join(problems))
    Path(arguments.output).write_text(text)
    print(f"handoff sdc: {len(delays)} port delays of mode {arguments.mode} at {corner} resolved into {arguments.output}")
    return 0


def standalone_problems(text):
    """What keeps constraints from being read with no other file."""
    problems = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        if re.match(r"^\s*(source|proc|set|foreach|if|package)\b", line):
            problems.append(f"line {number} runs Tcl: '{line.strip()}'")
        if "$" in re.sub(r"\{[^}]*\}", "", line):
            problems.append(f"line {number} reads a variable: '{line.strip()}'")
        for query in re.findall(r"\[\s*([A-Za-z_:]+)", line):
            if query not in ALLOWED_QUERIES:
                problems.append(f"line {number} calls {query}")
        if "-reference_pin" in line:
            problems.append(f"line {number} keeps a reference pin")
    return problems


def commands(text):
    """Whole commands, with continued lines joined."""
    joined = []
    current = ""
    for line in text.splitlines():
        if line.lstrip().startswith("#") and not current:
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            joined.append(current.strip())
        current = ""
    return joined


def compare(arguments):
    reference = read_table(arguments.reference)
    delivered = read_table(arguments.delivered)
    sdc_text = read_text(arguments.sdc)
    log_lines = read_text(arguments.log).splitlines()
    failures = []

    # reading alone, with no warning
    try:
        start = next(index for index, line in enumerate(log_lines) if line.startswith("handoff timing: reading "))
        stop = next(index for index, line in enumerate(log_lines) if line.startswith("handoff timing: read "))
    except StopIteration:
        raise InputError(f"{arguments.log}: the session did not read the constraints to the end")
    for line in log_lines[start + 1:stop]:
        if re.search(r"WARNING|ERROR|Error", line):
            failures.append(f"reading the constraints gave '{line.strip()}'")
    failures.extend(standalone_problems(sdc_text))

    # mode pins, held by case analysis and by nothing else
    for setting in arguments.case:
        port, value = setting.split("=")
        found = [command for command in commands(sdc_text) if re.search(rf"\{{{re.escape(port)}\}}", command)]
        held = [command for command in found if command.startswith("set_case_analysis")]
        if held != [f"set_case_analysis {value} [get_ports {{{port}}}]"]:
            failures.append(f"{port} is not held at {value} by exactly one set_case_analysis: {held}")
        for command in found:
            if not command.startswith(("set_case_analysis", "set_driving_cell", "set_load")):
                failures.append(f"{port} is also named by '{command[:120]}'")

    # worst slacks and the slack of every port
    rows = []
    for side, label in (("max", "setup"), ("min", "hold")):
        committed = reference["worst"][side]
        resolved = delivered["worst"][side]
        difference = resolved - committed
        rows.append((f"worst {label}", committed, resolved, difference))
        if abs(difference) > arguments.tolerance:
            failures.append(f"worst {label} {resolved:.4f} ps against {committed:.4f} ps")
    worst_port = (0.0, None)
    for key, (direction, record) in reference["port"].items():
        if key not in delivered["port"]:
            failures.append(f"{key[0]} ({key[1]}) is not timed with the delivered constraints")
            continue
        other = delivered["port"][key][1]
        if (record is None) != (other is None):
            failures.append(f"{key[0]} ({key[1]}) is timed with only one of the two constraint sets")
            continue
        if record is None:
            continue
        difference = other[1] - record[1]
        if abs(difference) > abs(worst_port[0]):
            worst_port = (difference, key)
        if abs(difference) > arguments.tolerance:
            failures.append(f"{key[0]} ({key[1]}) slack {other[1]:.4f} ps against {record[1]:.4f} ps")
    extra = set(delivered["port"]) - set(reference["port"])
    if extra:
        failures.append(f"{len(extra)} ports are timed only with the delivered constraints")

    mode = reference["design"].get("mode")
    corner = reference["design"].get("corner")
    report = [f"mode {mode} at {corner}: committed constraints against {arguments.sdc}",
              f"{'item':<14} {'committed':>11} {'delivered':>11} {'difference':>11}"]
    for label, committed, resolved, difference in rows:
        report.append(f"{label:<14} {committed:11.4f} {resolved:11.4f} {difference:11.4f}")
    timed = sum(1 for _, record in reference["port"].values() if record is not None)
    largest = f"{worst_port[0]:.4f} ps at {worst_port[1][0]} ({worst_port[1][1]})" if worst_port[1] else "0 ps"
    report.append(f"ports: {timed} port checks compared, largest difference {largest}")
    report.append(f"tolerance {arguments.tolerance} ps")
    for failure in failures:
        report.append(f"FAIL {failure}")
    report.append("result: " + ("FAIL" if failures else "pass"))
    Path(arguments.output).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    actions = parser.add_subparsers(dest="action", required=True)

    resolve_parser = actions.add_parser("resolve", help="write the delivered constraints")
    resolve_parser.add_argument("--raw", required=True, help="constraints as the timer wrote them")
    resolve_parser.add_argument("--table", required=True, help="timing table of the same session")
    resolve_parser.add_argument("--source", required=True, help="committed constraints, as named in the output")
    resolve_parser.add_argument("--mode", required=True)
    resolve_parser.add_argument("--corner", required=True)
    resolve_parser.add_argument("--ports", required=True, help="table of port budgets and slacks to write")
    resolve_parser.add_argument("-o", "--output", required=True)

    compare_parser = actions.add_parser("compare", help="compare the timing of both constraint sets")
    compare_parser.add_argument("--reference", required=True, help="timing table with the committed constraints")
    compare_parser.add_argument("--delivered", required=True, help="timing table with the delivered constraints")
    compare_parser.add_argument("--sdc", required=True, help="delivered constraints")
    compare_parser.add_argument("--log", required=True, help="log of the session that read them")
    compare_parser.add_argument("--case", action="append", default=[], help="PORT=VALUE held by case analysis")
    compare_parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    compare_parser.add_argument("-o", "--output", required=True)

    arguments = parser.parse_args()
    try:
        return resolve(arguments) if arguments.action == "resolve" else compare(arguments)
    except InputError as error:
        print(f"handoff sdc: FAIL {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
