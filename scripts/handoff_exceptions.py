#!/usr/bin/env python3
"""List the path exceptions of delivered constraints that a timing model leaves out, and what the top level adds."""

import argparse
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
TOKEN = re.compile(r"\[(get_\w+) \{([^}]*)\}\]|(-\w+)|(?<![\w.\[{])(-?[0-9]+(?:\.[0-9]+)?)(?![\w.\]}])")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def commands(text):
    joined = []
    current = ""
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            joined.append(current.strip())
        current = ""
    if current:
        raise InputError("the constraints end inside a continued line")
    return joined


def parse_exception(command):
    """Options of one exception, each with its objects as (query, name)."""
    name = command.split()[0]
    options = {"flags": set(), "value": None}
    current = None
    for match in TOKEN.finditer(command[len(name):]):
        query, objects, flag, number = match.groups()
        if flag:
            if flag in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
                current = flag.replace("-rise_", "-").replace("-fall_", "-")
                options.setdefault(current, [])
            else:
                options["flags"].add(flag)
                current = None
        elif query:
            if current is None:
                raise InputError(f"an object outside -from, -through or -to in '{command[:100]}'")
            options[current].extend((query, item) for item in objects.split())
        elif number is not None:
            options["value"] = float(number)
    return name, options


def port_delays(all_commands):
    """Clock of every port delay, by port."""
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{([^}]+)\}\].*\[get_ports \{([^}]+)\}\]$")
    for command in all_commands:
        match = pattern.match(command)
        if match:
            clocks.setdefault(match.group(3), set()).add(match.group(2))
    return clocks


def model_arcs(path):
    """Timing groups of every pin of the model: (related pin, timing type, largest constraint value)."""
    text = read_text(path)
    if not re.search(r"\bcell\s*\(", text):
        raise InputError(f"{path}: no cell in the model")
    arcs = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise InputError(f"{path}: pin {match.group(1)} is not closed")
        block = text[match.end():index]
        found = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", block):
            depth = 1
            end = timing.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(block[end], 0)
                end += 1
            group = block[timing.end():end]
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", group)
            if not kind:
                raise InputError(f"{path}: a timing group of pin {match.group(1)} has no type")
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                                                           " ".join(re.findall(r"values\s*\(([^)]*)\)", group)))]
            found.append((related.group(1).strip() if related else None, kind.group(1).strip(),
                          max(values) if values else None))
        arcs[match.group(1).strip()] = found
    if not arcs:
        raise InputError(f"{path}: no pin in the model")
    return arcs


def describe(objects):
    if not objects:
        return "-"
    kinds = sorted({query.replace("get_", "") for query, _ in objects})
    first = objects[0][1]
    if len(objects) == 1:
        return f"{objects[0][0].replace('get_', '')[:-1]} {first}"
    return f"{len(objects)} {'/'.join(kinds)} ({first}, ...)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="delivered constraints of the mode")
    parser.add_argument("--model", required=True, help="timing model written from the same mode")
    parser.add_argument("--time-unit", default="ps", help="unit of the model's values")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        all_commands = commands(read_text(arguments.sdc))
        arcs = model_arcs(arguments.model)
    except InputError as error:
        print(f"handoff exceptions: FAIL {error}", file=sys.stderr)
        return 2
    delays = port_delays(all_commands)
    if not delays:
        print(f"handoff exceptions: FAIL {arguments.sdc} sets no port delay", file=sys.stderr)
        return 2

    lines = [f"Path exceptions of {Path(arguments.sdc).name} against the timing model {Path(arguments.model).name}",
             "The model writer leaves out every exception given with -through or -to.", ""]
    actions = []
    count = 0
    for command in all_commands:
        if not command.startswith(EXCEPTIONS):
            continue
        count += 1
        try:
            name, options = parse_exception(command)
        except InputError as error:
            print(f"handoff exceptions: FAIL {error}", file=sys.stderr)
            return 2
        dropped = bool(options.get("-to") or options.get("-through"))
        flags = " ".join(sorted(options["flags"]))
        value = f" {options['value']:g}" if options["value"] is not None else ""
        lines.append(f"{count}. {name}{value} {flags}".rstrip())
        lines.append(f"   from {describe(options.get('-from', []))}; to {describe(options.get('-to', []))}"
                     + (f"; through {describe(options['-through'])}" if options.get("-through") else ""))
        if not dropped:
            lines.append("   kept in the model")
            continue

        # where the dropped exception meets a port of the model
        starts = options.get("-from", [])
        from_ports = [item for query, item in starts if query == "get_ports"]
        from_clocks = [item for query, item in starts if query == "get_clocks"]
        if from_ports:
            for port in from_ports:
                if port not in arcs:
                    print(f"handoff exceptions: FAIL port {port} is not in the model", file=sys.stderr)
                    return 2
                kinds = [arc for arc in arcs[port] if arc[1].startswith(("setup", "hold", "recovery", "removal"))]
                shown = ", ".join(f"{kind} to {related} ({largest:.1f} {arguments.time_unit})"
                                  if largest is not None else f"{kind} to {related}"
                                  for related, kind, largest in kinds) or "no check"
                lines.append(f"   left out: the model keeps {shown} at {port}")
                if "-hold" in options["flags"] and name == "set_false_path":
                    actions.append(f"set_false_path -hold -to [get_pins INSTANCE/{port}]: the block has no hold "
                                   f"check at {port}, and the model's hold check there must not be met by padding")
                elif name == "set_max_delay":
                    actions.append(f"set_max_delay{value} {flags} from the source of {port} to the block's "
                                   f"first register in flat timing; with the model, a bound on "
                                   f"[get_pins INSTANCE/{port}] of the top level's share of{value} ps, because "
                                   f"the model checks {port} against its clock instead")
                else:
                    actions.append(f"{name}{value} {flags} from the source of {port} to [get_pins INSTANCE/{port}]")
        elif from_clocks:
            crossing = []
            for port, clocks in sorted(delays.items()):
                for related, kind, _ in arcs.get(port, []):
                    if kind.startswith(("setup", "hold")) and clocks & set(from_clocks) and related not in clocks:
                        crossing.append(f"{port} ({kind} to {related})")
            if crossing:
                lines.append(f"   left out: ports of {', '.join(from_clocks)} checked against another clock: "
                             + ", ".join(crossing[:8]) + (" and more" if len(crossing) > 8 else ""))
                actions.append(f"{name}{value} {flags} -from [get_clocks {' '.join(from_clocks)}] to the pins "
                               + ", ".join(crossing))
            else:
                lines.append(f"   left out, internal only: no port on {', '.join(from_clocks)} has a check "
                             "against another clock in the model, so the top level adds nothing")
        else:
            lines.append("   left out: starts at internal objects, which the model does not contain")
    lines.append("")
    lines.append(f"{count} exceptions, {len(actions)} to be added at the top level")
    for action in actions:
        lines.append(f"- {action}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
