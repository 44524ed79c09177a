#!/usr/bin/env python3
"""Writes a copy of a stitched netlist with one scan chain fault, and the failure that the tracing must report."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402

CASES = ("cut", "swap", "fork", "orphan", "sync-end", "no-lockup", "lockup-clock")


class Breaker:
    def __init__(self, netlist_path, platform):
        self.text = Path(netlist_path).read_text()
        self.result = scan_chains.trace(netlist_path, scan_chains.lef_files(platform))
        if self.result.failures:
            raise scan_chains.NetlistError(f"the netlist to break fails already: {self.result.failures[0]}")
        self.netlist = self.result.netlist
        self.tracer = self.result.tracer
        self.edits = {}

    def net(self, instance, pin):
        nets = self.netlist.cells[instance][1].get(pin, [])
        if len(nets) != 1:
            raise scan_chains.NetlistError(f"{scan_chains.display(instance)} has no single net on {pin}")
        return nets[0]

    def connect(self, entry, net):
        instance, pin = entry
        if instance == "port":
            raise scan_chains.NetlistError(f"port {pin} is driven straight from a scan element")
        self.edits.setdefault(instance, {})[pin] = net

    def domain(self, element):
        return self.tracer.clock_domain(element[1]) if element else None

    def flop_chains(self):
        return [chain for chain in self.result.chains if chain.lockups == 0]

    def middle_flop(self, chain):
        """A flop near the middle of the chain with flops of its own domain on both sides."""
        elements = chain.elements
        for position in range(len(elements) // 2, len(elements) - 1):
            around = elements[position - 1:position + 2]
            if all(kind == "flop" for kind, _ in around) and len({self.domain(element) for element in around}) == 1:
                return position, elements[position][1]
        raise scan_chains.NetlistError(f"chain {chain.index} has no flop between two flops of its domain")

    def write(self, path, header):
        text = self.text
        for instance, pins in self.edits.items():
            start = re.search(r"\n\s*\w+\s+" + re.escape(instance) + r"(\s+|(?=\())\(", text)
            if not start:
                raise scan_chains.NetlistError(f"instance {scan_chains.display(instance)} not found in the text")
            end = text.index(";", start.end())
            statement = text[start.start():end]
            for pin, net in pins.items():
                written = "" if net is None else (f"{net} " if net.startswith("\\") else net)
                statement, count = re.subn(r"\.%s\((\s*\\\S+\s+|[^()]*)\)" % re.escape(pin),
                                           lambda _: f".{pin}({written})", statement)
                if count != 1:
                    raise scan_chains.NetlistError(f"pin {pin} of {scan_chains.display(instance)} not found")
            text = text[:start.start()] + statement + text[end:]
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(header + text)

    # faults, each returning the lines that the tracing must print

    def cut(self):
        chain = self.flop_chains()[len(self.flop_chains()) // 2]
        position, flop = self.middle_flop(chain)
        self.connect((flop, "SI"), None)
        print(f"cut: the scan input of {scan_chains.display(flop)}, flop {position} of chain {chain.index}, is left open")
        return [f"chain {chain.index} is broken", f"scan flop {scan_chains.display(flop)} is on no chain"]

    def swap(self):
        chains = self.flop_chains()
        first, second = chains[len(chains) // 3], chains[2 * len(chains) // 3]
        first_position = len(first.elements) // 3
        second_position = first_position + 7
        lengths = (first_position + len(second.elements) - second_position,
                   second_position + len(first.elements) - first_position)
        first_entry, second_entry = first.entries[first_position], second.entries[second_position]
        first_net = self.net(*first_entry)
        second_net = self.net(*second_entry)
        self.connect(first_entry, second_net)
        self.connect(second_entry, first_net)
        print(f"swap: flop {first_position} of chain {first.index} and flop {second_position} of chain {second.index} "
              f"take each other's scan input")
        return [f"chain {first.index} runs from scan_in[{first.index}] to scan_out[{second.index}]",
                f"chain {second.index} runs from scan_in[{second.index}] to scan_out[{first.index}]",
                f"chain lengths differ by {max(lengths) - min(lengths)} flops"]

    def fork(self):
        chains = self.flop_chains()
        first, second = chains[1], chains[-2]
        first_position, _ = self.middle_flop(first)
        second_position, _ = self.middle_flop(second)
        source = first.elements[first_position - 1][1]
        self.connect(second.entries[second_position], self.net(*first.entries[first_position]))
        print(f"fork: flop {second_position} of chain {second.index} takes its scan input from flop "
              f"{first_position - 1} of chain {first.index}")
        return [f"chain {first.index}: flop {scan_chains.display(source)} feeds 2 scan inputs",
                f"chain {second.index} is broken"]

    def orphan(self):
        chain = max(self.result.chains, key=lambda chain: chain.flops)
        position, flop = self.middle_flop(chain)
        self.connect(chain.entries[position + 1], self.net(*chain.entries[position]))
        self.connect((flop, "SI"), self.net(flop, "D"))
        print(f"orphan: flop {position} of chain {chain.index} is bridged and reads its own data input")
        return [f"scan flop {scan_chains.display(flop)} is on no chain"]

    def sync_end(self):
        for chain in self.result.chains:
            elements = chain.elements
            last_domain = self.domain(elements[-1])
            for position, (kind, name) in enumerate(elements[:-1]):
                if kind != "flop" or not scan_chains.FIRST_STAGE.search(scan_chains.display(name)):
                    continue
                before = elements[position - 1] if position > 0 else None
                after = elements[position + 1]
                domain = self.domain((kind, name))
                if (before and before[0] != "flop") or after[0] != "flop" or domain != last_domain \
                        or (before and self.domain(before) != domain) or self.domain(after) != domain:
                    continue
                self.connect(chain.entries[position + 1], self.net(*chain.entries[position]))
                self.connect((name, "SI"), self.net(*chain.entries[-1]))
                self.connect(chain.entries[-1], self.net(name, "QN"))
                print(f"sync-end: {scan_chains.display(name)} moves from flop {position} to the end of chain "
                      f"{chain.index}")
                return [f"chain {chain.index} ends on {scan_chains.display(name)}, the first stage of a synchronizer"]
        raise scan_chains.NetlistError("no first synchronizer stage can be moved to the end of its chain")

    def lockups(self):
        for chain in self.result.chains:
            for position, (kind, name) in enumerate(chain.elements):
                if kind == "latch":
                    return chain, position, name
        raise scan_chains.NetlistError("the netlist has no lockup latch on a chain")

    def no_lockup(self):
        chain, position, latch = self.lockups()
        self.connect(chain.entries[position + 1], self.net(*chain.entries[position]))
        self.connect(chain.entries[position], None)
        print(f"no-lockup: chain {chain.index} bypasses {scan_chains.display(latch)}")
        return [f"chain {chain.index} passes from", "without a lockup latch"]

    def lockup_clock(self):
        chain, position, latch = self.lockups()
        _, capture = chain.elements[position + 1]
        self.connect((latch, "CLK"), self.net(capture, "CLK"))
        print(f"lockup-clock: {scan_chains.display(latch)} takes the clock of {scan_chains.display(capture)}")
        return [f"chain {chain.index}: the lockup latch before {scan_chains.display(capture)} is clocked by"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        breaker = Breaker(args.netlist, args.platform)
        expected = getattr(breaker, args.case.replace("-", "_"))()
        breaker.write(args.out, f"// {args.netlist} with the scan chain fault {args.case}, "
                                f"written by scripts/break_scan_chain.py\n")
    except (scan_chains.NetlistError, OSError) as error:
        print(f"broken chain: {error}", file=sys.stderr)
        return 2
    Path(args.out).with_suffix(".expect").write_text("".join(f"{line}\n" for line in expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
