#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from dataclasses import dataclass, field
from pathlib import Path

# limits of the specification, in ps
INSERTION_LIMIT = 350.0
PORT_SKEW_LIMIT = 80.0
OFFSET_LIMIT = 120.0
GROUP_TOLERANCE = 15.0
PORT_WINDOW = 25.0

SCHEDULE_CLOCK = "core_clk"
SCHEDULE_MODE = "func"
APB_CLOCK = "apb_clk"
SHIFT_MODE = "shift"
SLOW = "SS"
FAST = "FF"
SINK_KINDS = ("flop", "latch", "macro")
REGISTER_KINDS = ("flop", "latch")
MACRO_CLOCK_PINS = {
    "fakeram_256x128": ("clk",),
    "fakeregfile_128x64": ("wclk", "rclk"),
    "fakeram7_2048x39": ("clk",),
}
DESIGN_KEYS = ("corner", "mode", "def", "def_stamp", "sdc", "parasitics", "parasitics_stamp", "unit",
               "clock_path_limits")
LAYOUT_KEYS = ("def", "def_stamp", "parasitics", "parasitics_stamp")


class ClockCheckError(Exception):
    pass


@dataclass
class Pin:
    clock: str
    kind: str
    direction: str
    cell: str
    role: str
    early: float | None
    late: float | None
    slew_rise: float
    slew_fall: float
    name: str


@dataclass
class Arrivals:
    path: Path
    design: dict = field(default_factory=dict)
    limits: dict = field(default_factory=dict)
    registers: dict = field(default_factory=dict)
    macro_pins: dict = field(default_factory=dict)
    pins: list = field(default_factory=list)

    @property
    def mode(self):
        return self.design["mode"]

    @property
    def corner(self):
        return self.design["corner"]

    def sinks(self, clock):
        return [pin for pin in self.pins if pin.clock == clock and pin.direction == "in"
                and (pin.kind in SINK_KINDS or pin.kind == "gate")]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ClockCheckError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise ClockCheckError(f"{where}: '{text}' is not a finite number")
    return value


def read_arrivals(path):
    path = Path(path)
    if not path.is_file():
        raise ClockCheckError(f"{path}: no such file")
    arrivals = Arrivals(path)
    ended = None
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        record = fields[0]
        if ended is not None:
            raise ClockCheckError(f"{where}: text after the end record")
        if record == "design" and len(fields) == 3:
            arrivals.design[fields[1]] = fields[2]
        elif record == "limit" and len(fields) == 4 and fields[2] in ("rise", "fall"):
            arrivals.limits[(fields[1], fields[2])] = number(fields[3], where)
        elif record == "count" and len(fields) == 4 and fields[2] == "registers":
            arrivals.registers[fields[1]] = int(number(fields[3], where))
        elif record == "macro_pin" and len(fields) == 3:
            arrivals.macro_pins[fields[2]] = fields[1]
        elif record == "pin" and len(fields) == 11:
            values = [None if text == "none" and column < 2 else number(text, where)
                      for column, text in enumerate(fields[6:10])]
            arrivals.pins.append(Pin(fields[1], fields[2], fields[3], fields[4], fields[5], *values, fields[10]))
        elif record == "end" and len(fields) == 2:
            ended = int(number(fields[1], where))
        else:
            raise ClockCheckError(f"{where}: cannot read '{line}'")
    if ended is None:
        raise ClockCheckError(f"{path}: no end record, so the file is cut short")
    if ended != len(arrivals.pins):
        raise ClockCheckError(f"{path}: the end record counts {ended} pins, the file holds {len(arrivals.pins)}")
    missing = [key for key in DESIGN_KEYS if key not in arrivals.design]
    if missing:
        raise ClockCheckError(f"{path}: no design record for {', '.join(missing)}")
    if arrivals.design["unit"] != "ps":
        raise ClockCheckError(f"{path}: times in {arrivals.design['unit']}, expected ps")
    if int(number(arrivals.design["clock_path_limits"], str(path))) != len(arrivals.limits):
        raise ClockCheckError(f"{path}: {arrivals.design['clock_path_limits']} clock-path limits announced, "
                              f"{len(arrivals.limits)} read")
    if not arrivals.pins:
        raise ClockCheckError(f"{path}: no clock pin at all")
    if not arrivals.registers:
        raise ClockCheckError(f"{path}: no clock reaches a register")

    # the tree walk must reach every register that the timer clocks
    for clock, expected in arrivals.registers.items():
        found = sum(1 for pin in arrivals.pins if pin.clock == clock and pin.kind in REGISTER_KINDS)
        if expected == 0 or found != expected:
            raise ClockCheckError(f"{path}: {clock} clocks {expected} registers, the tree walk reached {found}")
    reached = {pin.name for pin in arrivals.pins if pin.kind == "macro"}
    for name, cell in sorted(arrivals.macro_pins.items()):
        if name.rsplit("/", 1)[-1] not in MACRO_CLOCK_PINS.get(cell, ()):
            raise ClockCheckError(f"{path}: unexpected memory clock pin {name} of {cell}")
        if name not in reached:
            raise ClockCheckError(f"{path}: memory clock pin {name} is on no clock tree")
    if not arrivals.macro_pins:
        raise ClockCheckError(f"{path}: no memory clock pin in the design")
    return arrivals


def read_arrival_set(paths, modes, corners):
    found = {}
    for path in paths:
        arrivals = read_arrivals(path)
        key = (arrivals.mode, arrivals.corner)
        if key in found:
            raise ClockCheckError(f"{path}: mode {key[0]} at {key[1]} is also in {found[key].path}")
        found[key] = arrivals
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in found:
                raise ClockCheckError(f"no clock arrivals for mode {mode} at {corner}")
    first = next(iter(found.values()))
    for arrivals in found.values():
        for key in LAYOUT_KEYS:
            if arrivals.design[key] != first.design[key]:
                raise ClockCheckError(f"{arrivals.path} and {first.path} were timed on different layouts "
                                      f"({key} '{arrivals.design[key]}' against '{first.design[key]}')")
    return found


def file_stamp(path):
    status = Path(path).stat()
    return f"{status.st_size} {int(status.st_mtime)}"


def read_memory_offsets(config):
    config = Path(config)
    if not config.is_file():
        raise ClockCheckError(f"{config}: no such file")
    match = re.search(r"^export\s+CFM_MEMORY_CLOCK_OFFSETS\s*=\s*(.+)$", config.read_text(), re.MULTILINE)
    if not match:
        raise ClockCheckError(f"{config}: no CFM_MEMORY_CLOCK_OFFSETS setting")
    words = match.group(1).split()
    if len(words) % 2:
        raise ClockCheckError(f"{config}: CFM_MEMORY_CLOCK_OFFSETS is not in pairs of memory and offset")
    offsets = {}
    for cell, value in zip(words[0::2], words[1::2]):
        # the setting counts ps before the flop mean, so an early clock is negative here
        offsets[cell] = 0.0 - number(value, f"{config}: CFM_MEMORY_CLOCK_OFFSETS")
    for cell in MACRO_CLOCK_PINS:
        if cell not in offsets:
            raise ClockCheckError(f"{config}: CFM_MEMORY_CLOCK_OFFSETS has no offset for {cell}")
    return offsets


@dataclass
class Group:
    name: str
    key: str
    reason: str
    intent: float
    rule: str
    pins: list


def untimed(pins):
    return [pin for pin in pins if pin.late is None]


def balanced_arrival(arrivals):
    flops = [pin for pin in arrivals.pins if pin.clock == SCHEDULE_CLOCK and pin.kind == "flop"]
    if not flops:
        raise ClockCheckError(f"{arrivals.path}: no flop on {SCHEDULE_CLOCK}")
    if untimed(flops):
        raise ClockCheckError(f"{arrivals.path}: {len(untimed(flops))} flops of {SCHEDULE_CLOCK} have no timed "
                              f"rising edge, so there is no balanced arrival, first {untimed(flops)[0].name}")
    return statistics.fmean(pin.late for pin in flops)


def schedule_groups(arrivals, offsets):
    sinks = [pin for pin in arrivals.pins if pin.clock == SCHEDULE_CLOCK and pin.kind in SINK_KINDS]

    def memory(cell):
        pins = [pin for pin in sinks if pin.kind == "macro" and pin.cell == cell]
        expected = sum(1 for other in arrivals.macro_pins.values() if other == cell)
        if len(pins) != expected:
            raise ClockCheckError(f"{arrivals.path}: {len(pins)} of the {expected} clock pins of {cell} "
                                  f"are on {SCHEDULE_CLOCK}")
        return pins

    groups = [
        Group("slot SRAM clock pins", "fakeram_256x128", "218 ps read plus the merge into the entry register",
              offsets["fakeram_256x128"], "every pin", memory("fakeram_256x128")),
        Group("elastic buffer clock pins", "fakeregfile_128x64", "read data into the head register",
              offsets["fakeregfile_128x64"], "every pin", memory("fakeregfile_128x64")),
        Group("dirty FIFO clock pin", "fakeram7_2048x39", "prefetch read",
              offsets["fakeram7_2048x39"], "every pin", memory("fakeram7_2048x39")),
        Group("port registers", "ports", "port budgets and the 80 ps port skew", 0.0, "mean",
              [pin for pin in sinks if pin.kind in REGISTER_KINDS and pin.role != "-"]),
        Group("all other sinks", "flops", "balanced", 0.0, "mean",
              [pin for pin in sinks if pin.kind in REGISTER_KINDS and pin.role == "-"]),
    ]
    for group in groups:
        if not group.pins:
            raise ClockCheckError(f"{arrivals.path}: the group '{group.name}' has no pin on {SCHEDULE_CLOCK}")
        if untimed(group.pins):
            raise ClockCheckError(f"{arrivals.path}: {untimed(group.pins)[0].name} of the group '{group.name}' "
                                  f"has no timed rising edge")
    return groups


# In shift mode scan_clk drives both trees, so the tree of each register is
# taken from the functional table of the same corner.
def shift_balance(shift, func):
    apb = {pin.name for pin in func.pins if pin.clock == APB_CLOCK and pin.kind in REGISTER_KINDS}
    core = {pin.name for pin in func.pins if pin.clock == SCHEDULE_CLOCK and pin.kind == "flop"}
    registers = [pin for pin in shift.pins if pin.direction == "in" and pin.kind in REGISTER_KINDS]
    apb_pins = [pin for pin in registers if pin.name in apb]
    core_pins = [pin for pin in registers if pin.name in core]
    if not apb or len(apb_pins) != len(apb) or len(core_pins) != len(core):
        raise ClockCheckError(f"{shift.path}: {len(apb_pins)} of the {len(apb)} {APB_CLOCK} registers and "
                              f"{len(core_pins)} of the {len(core)} {SCHEDULE_CLOCK} flops of {func.path} "
                              f"are registers in mode {shift.mode}")
    group = Group("shift balance", "shift_balance",
                  "shift paths between the domains and the lockup latches",
                  0.0, "mean", apb_pins)
    return core_pins, group


def spread(values):
    return statistics.fmean(values), min(values), max(values)


class Report:
    def __init__(self):
        self.failed = []

    def result(self, check, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {check}: {text}")
        if not passed:
            self.failed.append(check)

    def not_applicable(self, check, text):
        print(f"N/A  {check}: {text}")

    def note(self, check, text):
        print(f"     {check}: {text}")


def check_timed(found, report):
    for (mode, corner), arrivals in sorted(found.items()):
        for clock in sorted(arrivals.registers):
            sinks = arrivals.sinks(clock)
            missing = untimed(sinks)
            text = f"mode {mode} at {corner}, {clock}, {len(sinks)} sinks"
            if missing:
                names = ", ".join(pin.name for pin in missing[:3])
                text += f", {len(missing)} without a timed rising edge, first {names}"
            else:
                text += ", every one with a timed rising edge"
            report.result("timed sinks", not missing, text)


def check_insertion(found, report):
    arrivals = found[(SCHEDULE_MODE, SLOW)]
    sinks = arrivals.sinks(SCHEDULE_CLOCK)
    if not sinks:
        raise ClockCheckError(f"{arrivals.path}: no sink on {SCHEDULE_CLOCK}")
    if untimed(sinks):
        report.result("insertion", False, f"{SCHEDULE_CLOCK} at {SLOW}, {len(untimed(sinks))} sinks have no timed "
                                          f"rising edge, first {untimed(sinks)[0].name}")
        return
    worst = max(sinks, key=lambda pin: pin.late)
    over = sum(1 for pin in sinks if pin.late > INSERTION_LIMIT)
    report.result("insertion", worst.late <= INSERTION_LIMIT,
                  f"{SCHEDULE_CLOCK} at {SLOW}, {len(sinks)} sinks, {over} over {INSERTION_LIMIT:.0f} ps, "
                  f"worst {worst.late:.1f} ps at {worst.name} ({worst.kind})")


def port_registers(arrivals, clock):
    return [pin for pin in arrivals.pins if pin.clock == clock and pin.kind in SINK_KINDS and pin.role != "-"]


def port_skew(arrivals):
    skews = {}
    for clock in sorted(arrivals.registers):
        ports = [pin for pin in port_registers(arrivals, clock) if pin.late is not None]
        if ports:
            early = min(ports, key=lambda pin: pin.late)
            late = max(ports, key=lambda pin: pin.late)
            skews[clock] = (late.late - early.late, early, late, len(ports))
    return skews


def check_port_skew(found, report):
    for corner in (SLOW, FAST):
        arrivals = found[(SCHEDULE_MODE, corner)]
        skews = port_skew(arrivals)
        for clock in sorted(arrivals.registers):
            missing = untimed(port_registers(arrivals, clock))
            if missing:
                report.result("port skew", False, f"{clock} at {corner}, {len(missing)} port registers have no "
                                                  f"timed rising edge, first {missing[0].name}")
                continue
            if clock not in skews:
                raise ClockCheckError(f"{arrivals.path}: no port register on {clock}")
            skew, early, late, count = skews[clock]
            report.result("port skew", skew <= PORT_SKEW_LIMIT,
                          f"{clock} at {corner}, {count} port registers, skew {skew:.1f} ps "
                          f"from {early.name} ({early.late:.1f} ps) to {late.name} ({late.late:.1f} ps)")

    # The 80 ps limit serves the functional port budgets, so shift skew is
    # listed against it and not held to it. Every port register must still
    # be timed, or the figure would leave out the gated ones.
    for (mode, corner), arrivals in sorted(found.items()):
        if mode == SCHEDULE_MODE:
            continue
        skews = port_skew(arrivals)
        for clock in sorted(arrivals.registers):
            missing = untimed(port_registers(arrivals, clock))
            if missing:
                report.result("port skew", False, f"{clock} in mode {mode} at {corner}, {len(missing)} port "
                                                  f"registers have no timed rising edge, first {missing[0].name}")
                continue
            if clock not in skews:
                raise ClockCheckError(f"{arrivals.path}: no port register on {clock}")
            skew, early, late, count = skews[clock]
            report.note("port skew", f"{clock} in mode {mode} at {corner}, {count} port registers, skew "
                                     f"{skew:.1f} ps from {early.name} ({early.late:.1f} ps) to {late.name} "
                                     f"({late.late:.1f} ps), listed against the {PORT_SKEW_LIMIT:.0f} ps limit "
                                     f"of mode {SCHEDULE_MODE}")


def check_schedule(found, offsets, report):
    for corner in (SLOW, FAST):
        arrivals = found[(SCHEDULE_MODE, corner)]
        balanced = balanced_arrival(arrivals)
        report.note("schedule", f"balanced arrival of {SCHEDULE_CLOCK} at {corner}: {balanced:.1f} ps")
        for group in schedule_groups(arrivals, offsets):
            mean, low, high = spread([pin.late - balanced for pin in group.pins])
            report.note("schedule", f"{group.name} at {corner}: intent {group.intent:+.0f} ps, "
                                    f"mean {mean:+.1f}, min {low:+.1f}, max {high:+.1f} ps ({len(group.pins)} pins)")
            if corner != SLOW:
                continue

            if abs(group.intent) > OFFSET_LIMIT:
                report.result("schedule", False, f"{group.name}: intended offset {group.intent:+.0f} ps is more "
                                                 f"than {OFFSET_LIMIT:.0f} ps from the balanced arrival")
            worst = max(group.pins, key=lambda pin: abs(pin.late - balanced))
            offset = worst.late - balanced
            report.result("schedule", abs(offset) <= OFFSET_LIMIT,
                          f"{group.name} within {OFFSET_LIMIT:.0f} ps of the balanced arrival at {SLOW}, "
                          f"worst {offset:+.1f} ps at {worst.name}")

            if group.rule == "every pin":
                worst = max(group.pins, key=lambda pin: abs(pin.late - balanced - group.intent))
                offset = worst.late - balanced
                report.result("schedule", abs(offset - group.intent) <= GROUP_TOLERANCE,
                              f"{group.name} at {SLOW}, every pin within {GROUP_TOLERANCE:.0f} ps of "
                              f"{group.intent:+.0f} ps, worst {offset:+.1f} ps at {worst.name}")
            else:
                report.result("schedule", abs(mean - group.intent) <= GROUP_TOLERANCE,
                              f"{group.name} at {SLOW}, mean {mean:+.1f} ps within {GROUP_TOLERANCE:.0f} ps "
                              f"of {group.intent:+.0f} ps")

            if group.name == "port registers":
                worst = max(group.pins, key=lambda pin: abs(pin.late - balanced))
                offset = worst.late - balanced
                report.result("schedule", abs(offset) <= PORT_WINDOW,
                              f"port registers at {SLOW}, every pin within {PORT_WINDOW:.0f} ps of the balanced "
                              f"arrival, worst {offset:+.1f} ps at {worst.name}")

    for corner in (SLOW, FAST):
        if (SHIFT_MODE, corner) not in found:
            report.not_applicable("schedule", f"shift balance at {corner}: mode {SHIFT_MODE} is not checked")
            continue
        core_pins, group = shift_balance(found[(SHIFT_MODE, corner)], found[(SCHEDULE_MODE, corner)])
        missing = untimed(core_pins + group.pins)
        if missing:
            text = (f"{group.name} at {corner}, {len(missing)} registers have no timed rising edge, "
                    f"first {missing[0].name}")
            if corner == SLOW:
                report.result("schedule", False, text)
            else:
                report.note("schedule", text)
            continue
        balanced = statistics.fmean(pin.late for pin in core_pins)
        mean, low, high = spread([pin.late - balanced for pin in group.pins])
        report.note("schedule", f"balanced arrival of {SCHEDULE_CLOCK} flops in mode {SHIFT_MODE} at {corner}: "
                                f"{balanced:.1f} ps")
        report.note("schedule", f"{group.name} at {corner}: intent {group.intent:+.0f} ps, mean {mean:+.1f}, "
                                f"min {low:+.1f}, max {high:+.1f} ps ({len(group.pins)} pins)")
        if corner != SLOW:
            continue
        report.result("schedule", abs(mean - group.intent) <= GROUP_TOLERANCE,
                      f"{group.name} at {SLOW}, mean {mean:+.1f} ps within {GROUP_TOLERANCE:.0f} ps "
                      f"of {group.intent:+.0f} ps")
        worst = max(group.pins, key=lambda pin: abs(pin.late - balanced))
        report.result("schedule", abs(worst.late - balanced) <= OFFSET_LIMIT,
                      f"{group.name} within {OFFSET_LIMIT:.0f} ps of the balanced arrival at {SLOW}, "
                      f"worst {worst.late - balanced:+.1f} ps at {worst.name}")


def check_slew(found, report):
    for (mode, corner), arrivals in sorted(found.items()):
        if not arrivals.limits:
            report.not_applicable("clock slew", f"mode {mode} at {corner}: not applicable: "
                                                f"no clock-path transition limit in the SDC")
            continue
        worst = None
        measured = 0
        for pin in arrivals.pins:
            for edge, slew in (("rise", pin.slew_rise), ("fall", pin.slew_fall)):
                limit = arrivals.limits.get((pin.clock, edge))
                if limit is None:
                    continue
                measured += 1
                if worst is None or slew - limit > worst[0]:
                    worst = (slew - limit, pin, edge, slew, limit)
        if worst is None:
            raise ClockCheckError(f"{arrivals.path}: clock-path limits on "
                                  f"{sorted({clock for clock, edge in arrivals.limits})}, which reach no pin")
        excess, pin, edge, slew, limit = worst
        report.result("clock slew", excess <= 0,
                      f"mode {mode} at {corner}, {measured} pin transitions, worst {edge} {slew:.1f} ps "
                      f"against {limit:.1f} ps at {pin.name} ({pin.kind})")


CHECKS = ("timed", "insertion", "skew", "schedule", "slew")


def main():
    parser = argparse.ArgumentParser(description="clock targets of cfm_top from clock arrival tables")
    parser.add_argument("--arrivals", nargs="+", required=True, help="tables written by clock_arrivals.tcl")
    parser.add_argument("--config", required=True, help="flow settings with CFM_MEMORY_CLOCK_OFFSETS")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--check", nargs="+", choices=CHECKS, default=list(CHECKS))
    arguments = parser.parse_args()

    report = Report()
    try:
        found = read_arrival_set(arguments.arrivals, arguments.modes, arguments.corners)
        offsets = read_memory_offsets(arguments.config)
        for (mode, corner), arrivals in sorted(found.items()):
            print(f"     arrivals: mode {mode} at {corner} from {arrivals.design['def']}, "
                  f"parasitics {arrivals.design['parasitics']}, {len(arrivals.pins)} clock pins")
        if "timed" in arguments.check:
            check_timed(found, report)
        if "insertion" in arguments.check:
            check_insertion(found, report)
        if "skew" in arguments.check:
            check_port_skew(found, report)
        if "schedule" in arguments.check:
            check_schedule(found, offsets, report)
        if "slew" in arguments.check:
            check_slew(found, report)
    except ClockCheckError as error:
        print(f"FAIL clock checks: {error}")
        return 1
    if report.failed:
        print(f"clock checks failed: {', '.join(sorted(set(report.failed)))}")
        return 1
    print("clock checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
