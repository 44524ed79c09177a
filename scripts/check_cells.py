#!/usr/bin/env python3
"""Holds a routed DEF to the cell-share and outline targets of the specification."""

import argparse
import re
import sys
from pathlib import Path

HOLD_SHARE_LIMIT = 10.0
SLVT_SHARE_LIMIT = 35.0
UTILIZATION_BELOW = 0.5
ASPECT_TOLERANCE = 0.01
TOLERANCE = 1e-6

# The router's hold repair names every buffer that it inserts hold<N>, and
# the name stays when the buffer is later resized.
HOLD_NAME = re.compile(r"hold\d+")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


class InputError(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise InputError(f"cannot read {path}")
    return Path(path).read_text()


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        # a variant's settings include the base file beside them, then override it
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(Path(path).parent / included.group(1)))
            continue
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def config_number(settings, name):
    if name not in settings:
        raise InputError(f"the flow settings have no {name}")
    try:
        return float(settings[name])
    except ValueError:
        raise InputError(f"{name} = {settings[name]} is not a number")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        header = False
        definitions = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ").split()
            if words[:1] == ["PROPERTYDEFINITIONS"] or words == ["END", "PROPERTYDEFINITIONS"]:
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[:1] == ["MACRO"]:
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()}")
                name = words[1]
                header = True
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                if masters[name]["class"] is None or masters[name]["size"] is None:
                    raise InputError(f"{path}: macro {name} has no CLASS or SIZE")
                name = None
            elif name and words[:1] in (["PIN"], ["OBS"]):
                header = False
            elif name and header and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:])
            elif name and header and words[:1] == ["SIZE"]:
                if len(words) != 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: cannot parse {line.strip()}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
        if name:
            raise InputError(f"{path}: macro {name} has no END")
    if not masters:
        raise InputError("the LEF files hold no macro")
    return masters


def section(text, name, path):
    found = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\s*$", text, re.M | re.S)
    if not found:
        raise InputError(f"{path}: no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    text = read_text(path)
    found = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(found.group(1))
    found = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found:
        raise InputError(f"{path}: no rectangular DIEAREA")
    die = [float(value) / units for value in found.groups()]

    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.lstrip().startswith("ROW "):
            continue
        found = re.match(r"\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not found:
            raise InputError(f"{path}:{number}: cannot parse {line.strip()}")
        x, y, count, _, step, _ = (float(value) for value in found.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    if not rows:
        raise InputError(f"{path}: no rows")

    declared, body = section(text, "COMPONENTS", path)
    components = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        found = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[A-Z]+[^+]*)*)\s*", statement)
        if not found:
            raise InputError(f"{path}: cannot parse the component {' '.join(statement.split())}")
        components.append((found.group(1), found.group(2)))
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return die, rows, components


def read_netlist(path, masters):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules, one flat module expected")
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    cells = []
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in keywords:
            continue
        if words[0] not in masters:
            raise InputError(f"{path}: cannot parse {' '.join(words)[:80]}")
        cells.append(words[0])
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


def area(size):
    return size[0] * size[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, as the floorplan read it")
    parser.add_argument("--config", required=True, help="flow settings")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, once a file")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        target_utilization = config_number(settings, "CFM_UTILIZATION")
        target_aspect = config_number(settings, "CFM_ASPECT_RATIO")
        margin = config_number(settings, "CFM_CORE_MARGIN")
        masters = read_lefs(args.lef)
        die, rows, components = read_def(args.def_file)
        netlist_cells = read_netlist(args.netlist, masters)
        unknown = sorted({master for _, master in components if master not in masters})
        if unknown:
            raise InputError(f"{args.def_file}: no LEF for {', '.join(unknown[:5])}")
        placed_macros = sorted(master for _, master in components if masters[master]["class"] == "BLOCK")
        synthesized_macros = sorted(master for master in netlist_cells if masters[master]["class"] == "BLOCK")
        if placed_macros != synthesized_macros:
            raise InputError(f"the DEF has {len(placed_macros)} macros and the netlist {len(synthesized_macros)}, "
                             "so they are not one design")
        if die[2] - die[0] <= 2 * margin or die[3] - die[1] <= 2 * margin:
            raise InputError(f"{args.def_file}: the die leaves no core inside the margin of {margin} um")
    except (InputError, ValueError) as error:
        print(f"cell check: {error}")
        print("cell check: FAIL, the check could not run")
        return 2

    failures = 0

    def result(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'pass' if passed else 'FAIL'} {text}")

    # standard cells, without fill, decap and taps
    cells = []
    macros = []
    for name, master in components:
        kind = masters[master]["class"]
        if kind == "BLOCK":
            macros.append(master)
        elif kind.startswith(EXCLUDED_CLASSES):
            continue
        elif kind.startswith("CORE"):
            cells.append((name, master))
        else:
            print(f"cell check: {name} is a {master} of class {kind}, which the check does not know")
            print("cell check: FAIL, the check could not run")
            return 2
    if not cells:
        print(f"cell check: {args.def_file} has no standard cells")
        print("cell check: FAIL, the check could not run")
        return 2
    cell_area = sum(area(masters[master]["size"]) for _, master in cells)
    print(f"{len(cells)} standard cells of {cell_area:.1f} um2 (fill, decap and tap cells left out), "
          f"macros: {len(macros)}")

    # hold buffers
    hold = [master for name, master in cells if HOLD_NAME.fullmatch(name)]
    hold_area = sum(area(masters[master]["size"]) for master in hold)
    share = 100.0 * hold_area / cell_area
    result(share < HOLD_SHARE_LIMIT,
           f"hold buffers {share:.2f}% of standard-cell area ({len(hold)} cells that the hold repair "
           f"named hold<N>, {hold_area:.1f} um2), limit under {HOLD_SHARE_LIMIT:.0f}%")

    # threshold voltage flavors
    flavors = {}
    for name, master in cells:
        found = FLAVOR.search(master)
        if not found:
            print(f"cell check: the flavor of {master} ({name}) is not known")
            print("cell check: FAIL, the check could not run")
            return 2
        flavors[found.group(1)] = flavors.get(found.group(1), 0) + 1
    share = 100.0 * flavors.get("SL", 0) / len(cells)
    counts = ", ".join(f"{FLAVOR_NAMES[flavor]} {count}" for flavor, count in sorted(flavors.items()))
    result(share <= SLVT_SHARE_LIMIT + TOLERANCE,
           f"SLVT {share:.2f}% of standard cells by count, fill, decap and tap cells left out ({counts}), "
           f"limit {SLVT_SHARE_LIMIT:.0f}%")

    # core outline, inset from the die by the core margin
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    outside = [row for row in rows if row[0] < core[0] - 1e-3 or row[2] > core[2] + 1e-3
               or row[1] < core[1] - 1e-3 or row[1] > core[3] - 1e-3]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    result(not outside and width > height and abs(aspect - target_aspect) <= ASPECT_TOLERANCE,
           f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}:1, {len(outside)} of {len(rows)} rows "
           f"outside it, target {target_aspect}:1 wider than tall")

    # utilization that the floorplan set: the synthesized cells and the
    # macros over the core
    synthesized_area = sum(area(masters[master]["size"]) for master in netlist_cells
                           if masters[master]["class"] != "BLOCK")
    macro_area = sum(area(masters[master]["size"]) for master in macros)
    utilization = 100.0 * (synthesized_area + macro_area) / (width * height)
    final = 100.0 * (cell_area + macro_area) / (width * height)
    result(target_utilization - UTILIZATION_BELOW <= utilization <= target_utilization + TOLERANCE,
           f"utilization at the floorplan {utilization:.2f}% (synthesized cells {synthesized_area:.1f} um2, "
           f"macros {macro_area:.1f} um2), target {target_utilization:.0f}%, now {final:.2f}%")

    if failures:
        print(f"cell check: FAIL, {failures} of 4 targets missed")
        return 1
    print("cell check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
