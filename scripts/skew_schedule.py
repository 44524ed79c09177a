#!/usr/bin/env python3
import argparse
import hashlib
import os
import statistics
import sys
import textwrap
from dataclasses import dataclass
from pathlib import Path

from check_clocks import (FAST, GROUP_TOLERANCE, INSERTION_LIMIT, LAYOUT_KEYS, OFFSET_LIMIT, PORT_SKEW_LIMIT,
                          PORT_WINDOW, SCHEDULE_CLOCK, SCHEDULE_MODE, SHIFT_MODE, SLOW, ClockCheckError,
                          balanced_arrival, file_stamp, number, port_skew, read_arrival_set, read_memory_offsets,
                          schedule_groups, shift_balance, spread, untimed)

PATH_KEYS = ("corner", "mode", "def", "def_stamp", "sdc", "parasitics", "parasitics_stamp", "unit")
SIDES = {
    SCHEDULE_MODE: {
        "fakeram_256x128": ("launch", "capture"),
        "fakeregfile_128x64": ("launch", "capture"),
        "fakeram7_2048x39": ("launch", "capture"),
        "ports": ("launch", "capture"),
        "flops": ("both",),
    },
    SHIFT_MODE: {
        "shift_balance": ("launch", "capture"),
    },
}
CHECKS = ("setup", "hold")


@dataclass
class WorstPath:
    group: str
    side: str
    check: str
    slack: float
    start: str
    end: str
    inside: bool = False

    # slack gained for each ps that the group's clock arrives earlier
    @property
    def per_ps_earlier(self):
        if self.side == "both" or self.inside:
            return 0
        gain = 1 if self.side == "launch" else -1
        return gain if self.check == "setup" else -gain


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise ClockCheckError(f"{path}: no such file")
    design = {}
    paths = {}
    ended = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if ended is not None:
            raise ClockCheckError(f"{where}: text after the end record")
        if fields[0] == "design" and len(fields) == 3:
            design[fields[1]] = fields[2]
        elif fields[0] == "count" and len(fields) == 4:
            number(fields[3], where)
        elif fields[0] == "path" and len(fields) == 7 and fields[3] in CHECKS:
            key = (fields[1], fields[2], fields[3])
            if key in paths:
                raise ClockCheckError(f"{where}: a second {fields[3]} path on the {fields[2]} side of {fields[1]}")
            paths[key] = WorstPath(*fields[1:4], number(fields[4], where), fields[5], fields[6])
        elif fields[0] == "end" and len(fields) == 2:
            ended = int(number(fields[1], where))
        else:
            raise ClockCheckError(f"{where}: cannot read '{line}'")
    if ended is None:
        raise ClockCheckError(f"{path}: no end record, so the file is cut short")
    if ended != len(paths):
        raise ClockCheckError(f"{path}: the end record counts {ended} paths, the file holds {len(paths)}")
    missing = [key for key in PATH_KEYS if key not in design]
    if missing:
        raise ClockCheckError(f"{path}: no design record for {', '.join(missing)}")
    if design["unit"] != "ps":
        raise ClockCheckError(f"{path}: times in {design['unit']}, expected ps")
    expected = SIDES.get(design["mode"])
    if expected is None:
        raise ClockCheckError(f"{path}: no path groups for mode {design['mode']}")
    for group, sides in expected.items():
        for side in sides:
            for check in CHECKS:
                if (group, side, check) not in paths:
                    raise ClockCheckError(f"{path}: no {check} path on the {side} side of {group}")
    return design, paths


def read_path_set(files, arrivals):
    found = {}
    for file in files:
        design, paths = read_paths(file)
        key = (design["mode"], design["corner"])
        if key in found:
            raise ClockCheckError(f"{file}: paths of mode {key[0]} at {key[1]} are given twice")
        for layout_key in LAYOUT_KEYS:
            if design[layout_key] != arrivals.design[layout_key]:
                raise ClockCheckError(f"{file} and {arrivals.path} were timed on different layouts "
                                      f"({layout_key} '{design[layout_key]}' against "
                                      f"'{arrivals.design[layout_key]}')")
        found[key] = paths
    for mode in SIDES:
        for corner in (SLOW, FAST):
            if (mode, corner) not in found:
                raise ClockCheckError(f"no worst paths for mode {mode} at {corner}")
    return found


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# build/ may be a link to another disk, so paths are not resolved
def relative(path, root):
    path = os.path.abspath(path)
    if path.startswith(root + os.sep):
        return path[len(root) + 1:]
    return path


def offset_text(value):
    value = round(value, 1) + 0.0
    return f"{value:+.1f}" if value else "0.0"


def intent_text(value):
    return f"{value:+.0f}" if value else "0"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:16]


def move_text(gain):
    return f"{gain:+d}" if gain else "0"


# setup counts at SS, hold at both corners
def limits(paths, mode, key):
    found = []
    for check in CHECKS:
        for side in SIDES[mode][key]:
            for corner in (SLOW,) if check == "setup" else (SLOW, FAST):
                path = paths[(mode, corner)][(key, side, check)]
                found.append((path.slack, side, check, corner, path.per_ps_earlier))
    return found


# how far the group's clock can move before a slack turns negative
def room(paths, mode, key):
    found = limits(paths, mode, key)
    earlier = min((limit[:4] for limit in found if limit[4] < 0), default=None)
    later = min((limit[:4] for limit in found if limit[4] > 0), default=None)
    return earlier, later


def room_text(limit):
    if limit is None:
        return "not limited"
    slack, side, check, corner = limit
    return f"{slack:.1f} ps ({side} {check}, {corner})"


def main():
    parser = argparse.ArgumentParser(description="write the skew schedule of cfm_top from clock arrival tables")
    parser.add_argument("--arrivals", nargs="+", required=True, help="tables written by clock_arrivals.tcl")
    parser.add_argument("--paths", nargs="+", required=True, help="tables written by clock_paths.tcl")
    parser.add_argument("--config", required=True, help="flow settings with CFM_MEMORY_CLOCK_OFFSETS")
    parser.add_argument("--root", required=True, help="repository root, for the paths in the text")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="skew-schedule", help="make target that writes the schedule")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)

    try:
        found = read_arrival_set(arguments.arrivals, [SCHEDULE_MODE, SHIFT_MODE], [SLOW, FAST])
        offsets = read_memory_offsets(arguments.config)
        slow = found[(SCHEDULE_MODE, SLOW)]
        fast = found[(SCHEDULE_MODE, FAST)]
        paths = read_path_set(arguments.paths, slow)

        # a memory path from one macro of a group to another does not move with the group
        for table_of_paths in paths.values():
            for path in table_of_paths.values():
                instances = {name.rsplit("/", 1)[0] for name, cell in slow.macro_pins.items() if cell == path.group}
                ends = {path.start.rsplit("/", 1)[0], path.end.rsplit("/", 1)[0]}
                path.inside = ends <= instances
        balanced = {SLOW: balanced_arrival(slow), FAST: balanced_arrival(fast)}
        groups = {SLOW: schedule_groups(slow, offsets), FAST: schedule_groups(fast, offsets)}
        shift_balanced = {}
        for corner in (SLOW, FAST):
            core_pins, group = shift_balance(found[(SHIFT_MODE, corner)], found[(SCHEDULE_MODE, corner)])
            missing = untimed(core_pins + group.pins)
            if missing:
                raise ClockCheckError(f"{found[(SHIFT_MODE, corner)].path}: {missing[0].name} has no timed "
                                      f"rising edge in mode {SHIFT_MODE}")
            shift_balanced[corner] = statistics.fmean(pin.late for pin in core_pins)
            groups[corner].append(group)
        if file_stamp(slow.design["def"]) != slow.design["def_stamp"] or (
                slow.design["parasitics"] != "estimate"
                and file_stamp(slow.design["parasitics"]) != slow.design["parasitics_stamp"]):
            raise ClockCheckError(f"the layout or its parasitics changed after they were timed, "
                                  f"so the arrivals must be measured again")
    except ClockCheckError as error:
        print(f"FAIL skew schedule: {error}")
        return 1

    def reference(group, corner):
        return shift_balanced[corner] if group.key == "shift_balance" else balanced[corner]

    def mode_of(group):
        return SHIFT_MODE if group.key == "shift_balance" else SCHEDULE_MODE

    def_file = slow.design["def"]
    parasitics = slow.design["parasitics"]
    if parasitics == "estimate":
        source = (f"the layout in ``{relative(def_file, root)}`` (SHA-256 {digest(def_file)}), with wire "
                  f"parasitics estimated from placement")
    else:
        source = (f"the layout in ``{relative(def_file, root)}`` (SHA-256 {digest(def_file)}) and the "
                  f"extracted parasitics in ``{relative(parasitics, root)}`` (SHA-256 {digest(parasitics)})")
    shift_sdc = found[(SHIFT_MODE, SLOW)].design["sdc"]

    shift_group = groups[SLOW][-1]
    shift_latches = sum(1 for pin in shift_group.pins if pin.kind == "latch")
    latch_text = ""
    if shift_latches == 1:
        latch_text = ", a lockup latch among them"
    elif shift_latches > 1:
        latch_text = f", {shift_latches} lockup latches among them"
    sinks = slow.sinks(SCHEDULE_CLOCK)
    latest = max(sinks, key=lambda pin: pin.late)
    flops = sum(1 for pin in slow.pins if pin.clock == SCHEDULE_CLOCK and pin.kind == "flop")

    lines = ["Skew schedule", "=============", ""]
    lines += [
        f"This file is generated by ``scripts/skew_schedule.py`` from the clock arrivals that "
        f"``scripts/clock_arrivals.tcl`` measures and the worst paths that ``scripts/clock_paths.tcl`` reports "
        f"on {source}, under the constraints in ``{relative(slow.design['sdc'], root)}`` and "
        f"``{relative(shift_sdc, root)}`` and the memory offsets of CFM_MEMORY_CLOCK_OFFSETS in "
        f"``{relative(arguments.config, root)}``. It is not edited by hand, and ``make {arguments.target}`` "
        f"writes it again from the routed design.",
        "",
        f"{SCHEDULE_CLOCK} is balanced at {balanced[SLOW]:.1f} ps at SS and {balanced[FAST]:.1f} ps at FF, "
        f"the mean arrival at its {flops} flop clock pins. Each group below is offset from that balanced "
        f"arrival, as the section Clock plan and skew schedule of the Specification plans it. An arrival is "
        f"the late arrival of the rising clock edge at the pin, with the late derate of the constraints, in "
        f"mode {SCHEDULE_MODE}.",
        "",
        f"In mode {SHIFT_MODE} scan_clk drives both trees through their clock muxes. The same {flops} flops "
        f"are then balanced at {shift_balanced[SLOW]:.1f} ps at SS and {shift_balanced[FAST]:.1f} ps at FF, "
        f"and the shift balance group holds the registers of the APB tree to that arrival. The clock gates of "
        f"the slot banks are timed with their test enable free, since the timer passes no rising edge through "
        f"a gate whose test enable is held at 1.",
        "",
        "Groups",
        "------",
        "",
    ]

    header = ["Group", "Pins", "Reason", "Intended", "SS mean", "SS min", "SS max", "FF mean", "FF min", "FF max"]
    rows = []
    for slow_group, fast_group in zip(groups[SLOW], groups[FAST]):
        slow_spread = spread([pin.late - reference(slow_group, SLOW) for pin in slow_group.pins])
        fast_spread = spread([pin.late - reference(fast_group, FAST) for pin in fast_group.pins])
        rows.append([slow_group.name, len(slow_group.pins), slow_group.reason, intent_text(slow_group.intent)]
                    + [offset_text(value) for value in slow_spread + fast_spread])
    lines += table(header, rows)
    lines += [
        "",
        f"Offsets are in ps from the balanced arrival of the same corner and mode. Each memory clock pin is "
        f"hung on an ungated branch of the tree that arrives near its intended offset, and every other sink "
        f"is on the balanced tree. The shift balance group counts the registers below the APB clock mux, "
        f"which are the {len(shift_group.pins)} registers of apb_clk in mode {SCHEDULE_MODE}{latch_text}. "
        f"Its shift paths run between the domains, for example "
        f"from u_cdc.settings into u_cdc.core_settings, and through the lockup latches where a scan chain "
        f"passes from one tree to the other.",
        "",
        "Rules",
        "-----",
        "",
        f"Every pin of a memory group must lie within {GROUP_TOLERANCE:.0f} ps of its intended offset at SS. "
        f"For the port registers, for all other sinks and for the shift balance, the mean of the group must "
        f"lie within {GROUP_TOLERANCE:.0f} ps of intent at SS, and every port register must also lie within "
        f"{PORT_WINDOW:.0f} ps of the balanced arrival. Every intended offset and every sink must lie within "
        f"{OFFSET_LIMIT:.0f} ps of the balanced arrival. The FF figures are listed for hold and are not held "
        f"to these rules.",
        "",
        "Paths",
        "-----",
        "",
        f"Each group is held by the worst setup and hold paths that its own clock launches or captures, "
        f"timed in mode {SCHEDULE_MODE} at SS and FF (in mode {SHIFT_MODE} for the shift balance). A memory "
        f"group launches its read data and captures its address, write data and enables. The port registers "
        f"launch the output paths and capture the input paths. A path launched by the group gains setup "
        f"slack and loses hold slack, ps for ps, when the group's clock arrives earlier, and a path captured "
        f"by it moves the other way. The last column gives that change of slack for each ps that the "
        f"group's clock arrives earlier. A path with both ends in the group does not move when the whole "
        f"group moves.",
        "",
    ]

    header = ["Group", "Side", "Check", "Start", "End", "SS slack", "FF slack", "Per ps earlier"]
    rows = []
    differ = False
    for group in groups[SLOW]:
        mode = mode_of(group)
        for side in SIDES[mode][group.key]:
            for check in CHECKS:
                at_slow = paths[(mode, SLOW)][(group.key, side, check)]
                at_fast = paths[(mode, FAST)][(group.key, side, check)]
                shown = at_slow if check == "setup" or at_slow.slack <= at_fast.slack else at_fast
                mark = "" if (at_slow.start, at_slow.end) == (at_fast.start, at_fast.end) else " *"
                differ = differ or bool(mark)
                slow_text = f"{at_slow.slack:.1f}" + ("" if shown is at_slow else mark)
                fast_text = f"{at_fast.slack:.1f}" + ("" if shown is at_fast else mark)
                rows.append([group.name, side, check, f"``{shown.start}``", f"``{shown.end}``", slow_text,
                             fast_text, move_text(shown.per_ps_earlier)])
    lines += table(header, rows)
    lines += [""]
    if differ:
        lines += ["A slack marked * belongs to another path of the same group, side and check, which is the "
                  "worst at that corner. The path shown is the worst at SS for setup, and the worse of the two "
                  "corners for hold.", ""]

    lines += [
        "The table below gives the path that sets each intent, and how far the group's clock can move "
        "before a slack of the table above turns negative, with setup counted at SS and hold at SS and FF. "
        "A scheduled group is set by the setup path that its offset serves, since hold is repaired after "
        "the offsets are built. A group at 0 offset is balanced, and the path with the least room on either "
        "side holds it there. A negative room is a move that the group still needs.",
        "",
    ]
    header = ["Group", "Intended", "Status", "Set by", "Room earlier", "Room later"]
    rows = []
    for group in groups[SLOW]:
        mode = mode_of(group)
        earlier, later = room(paths, mode, group.key)
        candidates = limits(paths, mode, group.key)
        if group.intent:
            status = "scheduled"
            # an early clock is there for the setup paths that gain from it, a late one for the others
            gain = 1 if group.intent < 0 else -1
            candidates = [limit for limit in candidates if limit[4] == gain and limit[2] == "setup"]
        else:
            status = "balanced"
        slack, side, check, corner, gain = min(candidates)
        set_by = f"{side} {check}, {slack:.1f} ps at {corner}"
        rows.append([group.name, intent_text(group.intent), status, set_by, room_text(earlier), room_text(later)])
    lines += table(header, rows)

    lines += [
        "",
        "Results",
        "-------",
        "",
    ]
    results = []
    for group in groups[SLOW]:
        offsets_of_group = [pin.late - reference(group, SLOW) for pin in group.pins]
        mean = spread(offsets_of_group)[0]
        if group.rule == "every pin":
            miss = max(abs(offset - group.intent) for offset in offsets_of_group)
            rule = f"every pin within {GROUP_TOLERANCE:.0f} ps of intent"
        else:
            miss = abs(mean - group.intent)
            rule = f"mean within {GROUP_TOLERANCE:.0f} ps of intent"
        results.append([group.name, rule, f"{miss:.1f} ps off", "met" if miss <= GROUP_TOLERANCE else "missed"])
        farthest = max(abs(offset) for offset in offsets_of_group)
        results.append([group.name, f"every pin within {OFFSET_LIMIT:.0f} ps of balanced", f"{farthest:.1f} ps",
                        "met" if farthest <= OFFSET_LIMIT and abs(group.intent) <= OFFSET_LIMIT else "missed"])
        if group.name == "port registers":
            results.append([group.name, f"every pin within {PORT_WINDOW:.0f} ps of balanced", f"{farthest:.1f} ps",
                            "met" if farthest <= PORT_WINDOW else "missed"])
    results.append([f"every {SCHEDULE_CLOCK} sink", f"insertion delay at most {INSERTION_LIMIT:.0f} ps at SS",
                    f"{latest.late:.1f} ps ({latest.name})", "met" if latest.late <= INSERTION_LIMIT else "missed"])
    for corner, arrivals in ((SLOW, slow), (FAST, fast)):
        for clock, (skew, early, late, count) in sorted(port_skew(arrivals).items()):
            results.append([f"{clock} port registers ({count})", f"skew at most {PORT_SKEW_LIMIT:.0f} ps at {corner}",
                            f"{skew:.1f} ps", "met" if skew <= PORT_SKEW_LIMIT else "missed"])
    for corner in (SLOW, FAST):
        for clock, (skew, early, late, count) in sorted(port_skew(found[(SHIFT_MODE, corner)]).items()):
            results.append([f"{clock} port registers ({count})", f"skew in mode {SHIFT_MODE} at {corner}",
                            f"{skew:.1f} ps", "listed"])
    lines += table(["Item", "Rule", "Measured", "Result"], results)
    lines += [
        "",
        f"The latest {SCHEDULE_CLOCK} sink at SS is ``{latest.name}`` at {latest.late:.1f} ps.",
        "",
        f"The {PORT_SKEW_LIMIT:.0f} ps port skew serves the port budgets of mode {SCHEDULE_MODE}. In mode "
        f"{SHIFT_MODE} every port runs on the 10 ns scan clock, so the skew of its port registers, gated "
        f"ones included, is listed and not held to that limit.",
        "",
        "The memories have a typical timing view only, which stands in at every corner, so the figures of the "
        "memory groups and of their paths are estimates.",
    ]
    if parasitics == "estimate":
        lines += ["", "The parasitics are estimated from placement, not extracted from the routed design, so "
                      "every figure here is an estimate."]

    text = []
    for line in lines:
        if line.startswith("=") or line.startswith("-") or "  " in line:
            text.append(line)
        else:
            text.append(textwrap.fill(line, width=100, break_long_words=False, break_on_hyphens=False))
    Path(arguments.out).write_text("\n".join(text) + "\n")
    print(f"skew schedule written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
