#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402

REGFILE = "fakeregfile_128x64"
SLOT = "fakeram_256x128"
FIFO = "fakeram7_2048x39"
MACROS = (REGFILE, SLOT, FIFO)

# In R0 every macro has its pins on the west edge and its clock at the north
# end. These are the directions after each DEF orientation.
PINS_FACE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
CLOCK_AT = {"N": "north", "FN": "north", "FS": "south", "S": "south"}

WEST = ["s_axis_tdata", "s_axis_tvalid", "s_axis_tready", "apb_psel", "apb_penable", "apb_pwrite",
        "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr", "apb_clk", "apb_rst_n",
        "core_rst_n"]
EAST = ["m_axis_tdata", "m_axis_tuser", "m_axis_tvalid", "m_axis_tready", "dma_fill_level"]
SOUTH = ["core_clk", "scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"]

TOLERANCE = 1e-3


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, text):
        if not condition:
            self.failures.append(text)
        return condition


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        # a variant's settings include the base file beside them, then override it
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(Path(path).parent / included.group(1)))
            continue
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = float(found.group(2)) / units, float(found.group(3)) / units
        count, step = int(found.group(5)), float(found.group(7)) / units
        rows.append((x, y, x + count * step))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", found.group(3))
        where = None
        if place:
            where = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components.append((found.group(1), found.group(2), where))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for found in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);\s*$", section.group(1), re.S | re.M):
            body = found.group(2)
            if "+ USE POWER" in body or "+ USE GROUND" in body:
                continue
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            if layer and place:
                pins[found.group(1)] = (layer.group(1), float(place.group(1)) / units,
                                        float(place.group(2)) / units)
            else:
                pins[found.group(1)] = None
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for found in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1)):
            blockages.append([float(v) / units for v in found.groups()])
    return die, rows, components, pins, blockages


def read_pin_reference(path):
    edges = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "die":
            continue
        if len(words) != 5 or words[0] not in ("west", "east", "south", "north"):
            raise SystemExit(f"floorplan check: {path}:{number}: cannot read '{line}'")
        edges.setdefault(words[0], []).append(words[1])
    return edges


def netlist_area(path, sizes):
    area = 0.0
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in sizes:
            width, height = sizes[words[0]]
            area += width * height
    return area


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def covers(box, inner):
    return (box[0] <= inner[0] + TOLERANCE and box[1] <= inner[1] + TOLERANCE
            and box[2] >= inner[2] - TOLERANCE and box[3] >= inner[3] - TOLERANCE)


def macro_box(where, size):
    x, y, orientation = where
    width, height = size
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--scan-netlist", help="the stitched netlist of the DEF, by default the .v file beside it")
    parser.add_argument("--pin-reference", help="pin list of the layout whose edges and order the pins keep")
    args = parser.parse_args()
    scan_netlist = args.scan_netlist or str(Path(args.def_file).with_suffix(".v"))

    for path in (args.def_file, args.netlist, args.config, scan_netlist) + ((args.pin_reference,) if args.pin_reference else ()):
        if not Path(path).is_file():
            print(f"floorplan check: cannot read {path}", file=sys.stderr)
            return 2

    settings = read_config(args.config)
    lef_dir = Path(args.platform) / "lef"
    sizes = read_lef_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef"))
                           + [lef_dir / f"{macro}.lef" for macro in MACROS])
    die, rows, components, pins, blockages = read_def(args.def_file)
    check = Check()

    utilization = float(settings["CFM_UTILIZATION"])
    aspect = float(settings["CFM_ASPECT_RATIO"])
    halo = float(settings["CFM_MACRO_HALO"])
    min_row = float(settings["CFM_MIN_ROW_WIDTH"])

    # core outline
    margin = float(settings["CFM_CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    check.expect(rows, "the DEF has no rows")
    for x0, y, x1 in rows:
        check.expect(covers(core, (x0, y, x1, y + 0.27)), f"row at {x0:.3f} {y:.3f} lies outside the core")
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
    if settings.get("CFM_CORE_WIDTH"):
        frozen = (float(settings["CFM_CORE_WIDTH"]), float(settings["CFM_CORE_HEIGHT"]))
        check.expect(abs(core_width - frozen[0]) <= TOLERANCE and abs(core_height - frozen[1]) <= TOLERANCE,
                     f"core {core_width:.3f} x {core_height:.3f} um, the frozen outline is "
                     f"{frozen[0]:.3f} x {frozen[1]:.3f} um")

    # utilization at the floorplan, from the synthesized netlist
    macros = [(name, master, where) for name, master, where in components if master in MACROS]
    cell_area = netlist_area(args.netlist, {k: v for k, v in sizes.items() if k not in MACROS})
    macro_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in macros)
    planned = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {planned:.2f}%")
    check.expect(cell_area > 0, "the synthesized netlist has no cells of the kit")
    check.expect(abs(planned - utilization) <= 0.5,
                 f"utilization {planned:.2f}% at the floorplan, the target is {utilization:.0f}%")
    check.expect(core_width > core_height and abs(core_width / core_height - aspect) <= 0.01,
                 f"core aspect {core_width / core_height:.3f}, the target is {aspect}:1 wider than tall")

    # macros: count, inside the core, no overlap, orientation
    counts = {macro: sum(1 for _, master, _ in macros if master == macro) for macro in MACROS}
    check.expect(counts == {REGFILE: 4, SLOT: 16, FIFO: 1}, f"macro counts {counts}")
    boxes = {}
    for name, master, where in macros:
        if not check.expect(where is not None, f"macro {name} is not placed"):
            continue
        box = macro_box(where, sizes[master])
        boxes[name] = (master, box, where[2])
        check.expect(covers(core, box), f"macro {name} lies outside the core")
    for name, (_, box, _) in boxes.items():
        for other, (_, other_box, _) in boxes.items():
            if name < other:
                check.expect(not overlaps(box, other_box), f"macros {name} and {other} overlap")

    middle = (core[1] + core[3]) / 2
    west_macros = [(name, box) for name, (master, box, _) in boxes.items() if master == REGFILE]
    for name, (master, box, orientation) in boxes.items():
        faces = PINS_FACE.get(orientation, "sideways")
        if master in (REGFILE, FIFO):
            check.expect(faces == "east", f"macro {name} ({orientation}) has its pins to the {faces}, not east")
        if master == REGFILE:
            check.expect(abs(box[0] - core[0]) <= TOLERANCE, f"register file {name} is not against the west edge")
    slots = sorted((box[0], name, box, orientation) for name, (master, box, orientation) in boxes.items()
                   if master == SLOT)
    for row_name, in_row in (("north", [s for s in slots if s[2][1] > middle]),
                             ("south", [s for s in slots if s[2][1] <= middle])):
        check.expect(len(in_row) == 8, f"{len(in_row)} slot macros in the {row_name} row, 8 planned")
        band = "south" if row_name == "north" else "north"
        for index, (_, name, box, orientation) in enumerate(in_row):
            wanted = "east" if index % 2 == 0 else "west"
            check.expect(PINS_FACE.get(orientation) == wanted,
                         f"slot macro {name} ({orientation}) does not face its bank partner")
            check.expect(CLOCK_AT.get(orientation) == band,
                         f"slot macro {name} ({orientation}) has its clock pin away from the central band")
            edge = core[3] if row_name == "north" else core[1]
            near = box[3] if row_name == "north" else box[1]
            check.expect(abs(near - edge) <= 0.05, f"slot macro {name} is not against the {row_name} edge")
        for left, right in zip(in_row[0::2], in_row[1::2]):
            channel = right[2][0] - left[2][2]
            check.expect(channel - 2 * halo >= min_row - TOLERANCE,
                         f"bank channel between {left[1]} and {right[1]} is {channel:.3f} um")

    # keep-outs: no row inside a halo, no short row or narrow gap without a blockage
    halos = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, box, _ in boxes.values()]
    inside = 0
    for x0, y, x1 in rows:
        row_box = (x0, y, x1, y + 0.27)
        if any(overlaps(row_box, keep_out) for keep_out in halos):
            inside += 1
        if x1 - x0 < min_row - TOLERANCE:
            check.expect(any(covers(b, row_box) for b in blockages),
                         f"row at {x0:.3f} {y:.3f} is {x1 - x0:.3f} um wide and has no blockage")
    check.expect(inside == 0, f"{inside} rows lie inside a macro halo")
    for name, (_, box, _) in boxes.items():
        for other, (_, other_box, _) in boxes.items():
            gap = other_box[0] - box[2]
            bottom, top = max(box[1], other_box[1]), min(box[3], other_box[3])
            if 0 < gap < min_row + 2 * halo and top > bottom:
                gap_box = (box[2], bottom, other_box[0], top)
                check.expect(any(covers(b, gap_box) for b in blockages),
                             f"the {gap:.3f} um gap between {name} and {other} has no blockage")
    print(f"{len(rows)} rows, {len(blockages)} placement blockages, halo {halo} um")

    # pins by interface edge
    sides = {}
    for name, place in pins.items():
        if not check.expect(place is not None, f"pin {name} is not placed"):
            continue
        _, x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        sides[name] = min(distances, key=distances.get)
    for edge, bases in (("west", WEST), ("east", EAST), ("south", SOUTH)):
        for name, side in sides.items():
            if port_base(name) in bases:
                check.expect(side == edge, f"pin {name} is on the {side} edge, not {edge}")
    for base in WEST + EAST + SOUTH:
        check.expect(any(port_base(name) == base for name in pins), f"no pin {base}")
    if "core_clk" in sides and pins["core_clk"]:
        check.expect(pins["core_clk"][1] - die[0] <= 5.0, "core_clk is not at the southwest corner")
    if west_macros and pins.get("core_rst_n"):
        column_bottom = min(box[1] for _, box in west_macros)
        check.expect(pins["core_rst_n"][2] < column_bottom, "core_rst_n is not near the south end of the west edge")
    apb_y = [place[2] for name, place in pins.items() if place and name.startswith("apb_p")]
    for name in ("apb_clk", "apb_rst_n"):
        if apb_y and pins.get(name):
            check.expect(min(apb_y) - 2.0 <= pins[name][2] <= max(apb_y) + 2.0, f"{name} is not beside the APB pins")

    # each edge's pins in the reference layout's order
    if args.pin_reference:
        reference = read_pin_reference(args.pin_reference)
        check.expect(reference, f"{args.pin_reference} lists no pin")
        listed = {name for names in reference.values() for name in names}
        for name in sorted(set(sides) - listed):
            check.expect(False, f"pin {name} is not in {args.pin_reference}")
        for edge, names in sorted(reference.items()):
            for name in names:
                if check.expect(name in sides, f"pin {name} of {args.pin_reference} is not placed"):
                    check.expect(sides[name] == edge, f"pin {name} is on the {sides[name]} edge, the reference has it "
                                                      f"on the {edge} edge")
            along = 2 if edge in ("west", "east") else 1
            here = sorted((name for name in names if sides.get(name) == edge),
                          key=lambda name: (pins[name][along], name))
            order = [name for name in names if sides.get(name) == edge]
            mismatch = next((index for index, (a, b) in enumerate(zip(here, order)) if a != b), None)
            check.expect(mismatch is None, f"pin order on the {edge} edge differs from {args.pin_reference} at "
                                           f"place {mismatch}: {here[mismatch] if mismatch is not None else ''} "
                                           f"where the reference has {order[mismatch] if mismatch is not None else ''}")
        print(f"pin order checked against {args.pin_reference}, {len(listed)} pins")

    # routing layers
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 "signal routing layers are not M2 to M7 in the flow settings")
    for name, place in pins.items():
        if place:
            check.expect(place[0] in ("M2", "M3", "M4", "M5", "M6", "M7"), f"pin {name} is on {place[0]}")

    # scan flops
    scan = sum(1 for _, master, _ in components if master.startswith("SDF"))
    plain = sum(1 for _, master, _ in components if re.match(r"(ASYNC_)?DFF", master))
    print(f"{scan} scan flops, {plain} other flops")
    check.expect(scan > 0, "no scan flops")
    check.expect(plain == 0, f"{plain} flops have no scan input")

    # scan chains, traced in the stitched netlist
    try:
        chains = scan_chains.trace(scan_netlist, scan_chains.lef_files(args.platform),
                                   int(settings["CFM_SCAN_CHAINS"]))
    except (scan_chains.NetlistError, KeyError, ValueError) as error:
        check.expect(False, f"scan chains not traced in {scan_netlist}: {error}")
    else:
        lengths = chains.lengths or [0]
        print(f"{len(chains.chains)} scan chains of {min(lengths)} to {max(lengths)} flops in {scan_netlist}, "
              f"{sum(chain.lockups for chain in chains.chains)} lockup latches")
        for text in chains.failures:
            check.expect(False, f"scan: {text}")
        check.expect(chains.scan_flops == scan,
                     f"{chains.scan_flops} scan flops in {scan_netlist} and {scan} in the DEF")

    return report(check)


def report(check):
    for text in check.failures[:60]:
        print(f"FAIL {text}")
    if len(check.failures) > 60:
        print(f"... and {len(check.failures) - 60} more")
    if check.failures:
        print(f"floorplan check: {len(check.failures)} failures")
        return 1
    print("floorplan check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
