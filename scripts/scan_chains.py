#!/usr/bin/env python3
"""Traces the scan chains of a flat gate-level netlist from the scan input ports to the scan output ports."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^(DLL|DHL)x")
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
OUTPUT_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICGx")
FIRST_STAGE = re.compile(r"_sync\.stage\[0\]")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


class NetlistError(Exception):
    pass


def display(name):
    return name[1:] if name.startswith("\\") else name


def read_pin_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1].lower()
            elif master and words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
            elif master and words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    return directions


class Netlist:
    """Ports, cells and assignments of one flat module in the form that the router writes."""

    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []
        text = Path(path).read_text()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of the netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.name = display(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(token)
            elif token == "wire":
                self.declaration(None)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assignment of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            elif re.match(r"[A-Za-z_\\]", token):
                self.instance(token)
            else:
                raise NetlistError(f"unexpected '{token}' in module {self.name}")
        if self.position != len(self.tokens):
            raise NetlistError("text after the first module; the netlist must be flat")

    def span(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, direction):
        bits = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bits:
                self.ranges[name] = bits
            if direction:
                self.ports[name] = direction
            if self.take() == ";":
                break

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            self.take()
            value = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.*)", token)
            width = int(value.group(1))
            if value.group(2) not in "bB":
                raise NetlistError(f"constant {token} is not binary")
            digits = value.group(3).replace("_", "").rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise NetlistError(f"instance {display(name)} appears twice")
        self.cells[name] = (master, pins)


class Tracer:
    """Drivers of every net, and the walk back from a net to the scan element that feeds it."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.drivers = {}
        self.domains = {}
        unknown = sorted({master for master, _ in netlist.cells.values() if master not in directions})
        if unknown:
            raise NetlistError(f"no LEF view for {', '.join(unknown[:5])}")
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.drive(bit, ("port", bit))
        for name, (master, pins) in netlist.cells.items():
            for pin, nets in pins.items():
                if directions[master].get(pin) == "output":
                    for index, net in enumerate(reversed(nets)):
                        self.drive(net, ("cell", name, pin if len(nets) == 1 else f"{pin}[{index}]"))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", right))

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {display(net)} has two drivers")
        if not net.startswith("1'b"):
            self.drivers[net] = driver

    def port_bits(self, name):
        if name in self.netlist.ranges:
            high, low = self.netlist.ranges[name]
            return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        return [name]

    def pin_net(self, instance, pin):
        nets = self.netlist.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def back(self, net, entry=None, through_gates=False, through_output_gate=False):
        """Follows net back through buffers and inverters to the element that drives it.

        Returns kind, name, output pin (the master for logic), inversions and
        the entry, which is the last input pin passed, on the element's own net.
        """
        inversions = 0
        for _ in range(256):
            if net is None:
                return "open", None, None, inversions, entry
            if net.startswith("1'b"):
                return "constant", net, None, inversions, entry
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven", net, None, inversions, entry
            if driver[0] == "port":
                return "port", driver[1], None, inversions, entry
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin = driver
            master = self.netlist.cells[instance][0]
            if BUFFER.match(master) or INVERTER.match(master):
                entry = (instance, "A")
                net = self.pin_net(instance, "A")
                inversions += 1 if INVERTER.match(master) else 0
            elif through_gates and CLOCK_GATE.match(master):
                entry = (instance, "CLK")
                net = self.pin_net(instance, "CLK")
            elif through_output_gate and OUTPUT_GATE.match(master) and self.gated_by_scan_mode(instance):
                # the scan output gate: the chain enters on the input that scan_mode does not drive
                pin = self.gated_by_scan_mode(instance)
                entry = (instance, pin)
                net = self.pin_net(instance, pin)
                through_output_gate = False
            elif SCAN_FLOP.match(master):
                return "flop", instance, pin, inversions, entry
            elif LATCH.match(master):
                return "latch", instance, pin, inversions, entry
            else:
                return "logic", instance, master, inversions, entry
        raise NetlistError(f"net {display(net)} is driven through more than 256 buffers")

    def gated_by_scan_mode(self, instance):
        """Names the other input of a two-input AND gate whose one input is scan_mode."""
        inputs = {pin: self.pin_net(instance, pin) for pin in ("A", "B")}
        for pin, other in (("A", "B"), ("B", "A")):
            source = self.back(inputs[other])
            if source[0] == "port" and source[1] == "scan_mode" and source[3] % 2 == 0:
                return pin
        return None

    def clock_domain(self, instance):
        net = self.pin_net(instance, "CLK")
        if net not in self.domains:
            self.domains[net] = self.clock_root(net)
        return self.domains[net]

    def clock_root(self, net):
        # Timing repair clones the clock muxes, so a root cell is named by the
        # ports behind its inputs rather than by its own name.
        kind, name, master, inversions, _ = self.back(net, through_gates=True)
        if kind in ("open", "undriven", "constant"):
            return f"no clock ({kind})"
        if kind == "logic":
            sources = set()
            for pin, nets in self.netlist.cells[name][1].items():
                if self.directions[master].get(pin) == "input" and len(nets) == 1:
                    source = self.back(nets[0])
                    sources.add(source[1] if source[0] == "port" else display(source[1] or source[0]))
            name = "/".join(sorted(sources))
        return display(name) + (" inverted" if inversions % 2 else "")


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.entries = []
        self.flops = 0
        self.inversions = 0
        self.lockups = 0
        self.crossings = 0
        self.domains = []
        self.complete = False

    @property
    def last_flop(self):
        flops = [name for kind, name in self.elements if kind == "flop"]
        return display(flops[-1]) if flops else "none"


class Result:
    def __init__(self):
        self.chains = []
        self.failures = []
        self.scan_flops = 0
        self.domains = {}

    @property
    def lengths(self):
        return [chain.flops for chain in self.chains]


def describe(kind, name, detail):
    if kind == "logic":
        return f"{detail} {display(name)}"
    if kind in ("flop", "latch"):
        return f"{kind} {display(name)}"
    if kind == "port":
        return f"port {name}"
    return f"{kind} net {display(name)}" if name else kind


def trace(netlist_path, lef_paths, chain_count=None):
    result = Result()
    netlist = Netlist(netlist_path)
    tracer = Tracer(netlist, read_pin_directions(lef_paths))
    result.netlist = netlist
    result.tracer = tracer
    fail = result.failures.append

    in_ports = [f"scan_in[{index}]" for index in range(len(tracer.port_bits("scan_in")))] \
        if netlist.ports.get("scan_in") == "input" else []
    out_ports = [f"scan_out[{index}]" for index in range(len(tracer.port_bits("scan_out")))] \
        if netlist.ports.get("scan_out") == "output" else []
    if len(in_ports) != len(out_ports) or (chain_count is not None and len(in_ports) != chain_count):
        fail(f"{len(in_ports)} scan input ports and {len(out_ports)} scan output ports, "
             f"{chain_count if chain_count is not None else 'an equal number'} required")

    # every scan input, lockup data pin and scan output port, traced back to its source
    flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    latches = [name for name, (master, _) in netlist.cells.items() if LATCH.match(master)]
    result.scan_flops = len(flops)
    sinks = {}
    sources = {}
    for kind, names, pin in (("flop", flops, "SI"), ("latch", latches, "D")):
        for name in names:
            source = tracer.back(tracer.pin_net(name, pin), (name, pin))
            sources[name] = source
            sinks.setdefault((source[0], source[1]), []).append((kind, name, source[3], source[4]))
    for port in out_ports:
        source = tracer.back(port, ("port", port), through_output_gate=True)
        sinks.setdefault((source[0], source[1]), []).append(("port", port, source[3], source[4]))

    # chains from each scan input port
    on_chain = set()
    for index, port in enumerate(in_ports):
        chain = Chain(index)
        result.chains.append(chain)
        current = ("port", port)
        last_domain = None
        last_flop = None
        lockup_domain = None
        while True:
            following = sinks.get(current, [])
            if not following:
                fail(f"chain {index} is broken: {describe(current[0], current[1], None)} feeds no scan input")
                break
            if len(following) > 1:
                names = ", ".join(describe(kind, name, None) for kind, name, _, _ in following[:3])
                fail(f"chain {index}: {describe(current[0], current[1], None)} feeds {len(following)} scan inputs ({names})")
            kind, name, inversions, entry = following[0]
            chain.inversions += inversions
            chain.entries.append(entry)
            if kind == "port":
                if name != out_ports[index]:
                    fail(f"chain {index} runs from {port} to {name}")
                else:
                    chain.complete = True
                break
            on_chain.add(name)
            chain.elements.append((kind, name))
            if kind == "latch":
                chain.lockups += 1
                lockup_domain = tracer.clock_domain(name)
            else:
                chain.flops += 1
                domain = tracer.clock_domain(name)
                result.domains[domain] = result.domains.get(domain, 0) + 1
                if not chain.domains or chain.domains[-1] != domain:
                    chain.domains.append(domain)
                if last_domain is not None and domain != last_domain:
                    chain.crossings += 1
                    if lockup_domain is None:
                        fail(f"chain {index} passes from {last_domain} to {domain} between {display(last_flop)} and "
                             f"{display(name)} without a lockup latch")
                    elif lockup_domain != last_domain:
                        fail(f"chain {index}: the lockup latch before {display(name)} is clocked by {lockup_domain}, "
                             f"not by the launching domain {last_domain}")
                last_domain = domain
                last_flop = name
                lockup_domain = None
                if "QN" in netlist.cells[name][1]:
                    chain.inversions += 1
            current = (kind, name)
        if chain.complete and FIRST_STAGE.search(chain.last_flop):
            fail(f"chain {index} ends on {chain.last_flop}, the first stage of a synchronizer")

    # balance and coverage
    if result.chains and max(result.lengths) - min(result.lengths) > 1:
        fail(f"chain lengths differ by {max(result.lengths) - min(result.lengths)} flops "
             f"({min(result.lengths)} to {max(result.lengths)}), at most 1 is allowed")
    if not flops:
        fail("the netlist has no scan flops")
    # orphans fed from outside the chains first, since they show where a chain was cut
    orphans = sorted((name for name in flops if name not in on_chain), key=lambda name: sources[name][0] == "flop")
    for name in orphans[:10]:
        kind, source, detail, _, _ = sources[name]
        fail(f"scan flop {display(name)} is on no chain (its scan input comes from {describe(kind, source, detail)})")
    if len(orphans) > 10:
        fail(f"... {len(orphans) - 10} more scan flops are on no chain")
    return result


def write_include(result, path, netlist_path):
    lengths = ", ".join(str(chain.flops) for chain in result.chains)
    inverts = ", ".join(str(chain.inversions % 2) for chain in result.chains)
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text(
        f"// generated by scripts/scan_chains.py from {netlist_path}; do not edit\n"
        f"localparam int SCAN_CHAIN_COUNT = {len(result.chains)};\n"
        f"localparam int SCAN_CHAIN_LENGTH_MAX = {max(result.lengths)};\n"
        f"localparam int SCAN_CHAIN_LENGTH [SCAN_CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit SCAN_CHAIN_INVERTS [SCAN_CHAIN_COUNT] = '{{{inverts}}};\n")


def lef_files(platform):
    lef_dir = Path(platform) / "lef"
    return sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(lef_dir.glob("fake*.lef"))


def read_chain_count(config):
    for line in Path(config).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?CFM_SCAN_CHAINS\s*[:?]?=\s*(\d+)\s*$", line)
        if found:
            return int(found.group(1))
    raise NetlistError(f"{config} sets no CFM_SCAN_CHAINS")


def report(result, stream=sys.stdout):
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'parity':>6} {'lockups':>7} {'crossings':>9}  last flop",
          file=stream)
    for chain in result.chains:
        parity = "odd" if chain.inversions % 2 else "even"
        print(f"{chain.index:>5} {chain.flops:>6} {chain.inversions:>10} {parity:>6} {chain.lockups:>7} "
              f"{chain.crossings:>9}  {chain.last_flop}", file=stream)
        if len(chain.domains) > 1:
            print(f"{'':>5} domains in order: {' > '.join(chain.domains)}", file=stream)
    lengths = result.lengths or [0]
    print(f"{result.scan_flops} scan flops, {sum(lengths)} on {len(result.chains)} chains of {min(lengths)} to "
          f"{max(lengths)}, {sum(chain.lockups for chain in result.chains)} lockup latches", file=stream)
    for domain, count in sorted(result.domains.items()):
        print(f"clock domain {domain}: {count} scan flops on chains", file=stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder of the flow")
    parser.add_argument("--config", help="flow settings that give CFM_SCAN_CHAINS")
    parser.add_argument("--include", help="write the chain lengths and parities for the shift testbench")
    args = parser.parse_args()

    try:
        if not Path(args.netlist).is_file():
            raise NetlistError(f"cannot read {args.netlist}")
        chain_count = read_chain_count(args.config) if args.config else None
        result = trace(args.netlist, lef_files(args.platform), chain_count)
    except (NetlistError, OSError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 2

    print(f"scan chains of {args.netlist}")
    report(result)
    for text in result.failures:
        print(f"FAIL {text}")
    if result.failures:
        print(f"scan chains: {len(result.failures)} failures")
        return 1
    if args.include:
        write_include(result, args.include, args.netlist)
    print("scan chains: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
