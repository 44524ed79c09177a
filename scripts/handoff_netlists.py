#!/usr/bin/env python3
"""Check that the netlist with every cell differs from the logical netlist by physical-only cells alone."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"handoff netlists: FAIL cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.MULTILINE) or "endmodule" not in text:
        raise SystemExit(f"handoff netlists: FAIL {path} holds no whole module")
    found = {}
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            found[match.group(2).lstrip("\\")] = match.group(1)
    if not found:
        raise SystemExit(f"handoff netlists: FAIL no instance in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logical", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--physical-only", nargs="+", required=True, help="patterns of physical-only cells")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    logical = instances(arguments.logical)
    physical = instances(arguments.physical)
    failures = []
    for name, cell in logical.items():
        if name not in physical:
            failures.append(f"{name} ({cell}) is missing from the netlist with every cell")
        elif physical[name] != cell:
            failures.append(f"{name} is {cell} in one netlist and {physical[name]} in the other")
    extra = Counter()
    for name, cell in physical.items():
        if name in logical:
            continue
        if not any(fnmatch.fnmatch(cell, pattern) for pattern in arguments.physical_only):
            failures.append(f"{name} ({cell}) is only in the netlist with every cell, and is no physical-only cell")
        extra[cell] += 1

    lines = [f"logical netlist {arguments.logical}: {len(logical)} instances",
             f"netlist with every cell {arguments.physical}: {len(physical)} instances, "
             f"{sum(extra.values())} of them physical-only"]
    lines += [f"  {cell:<28} {count:>7}" for cell, count in sorted(extra.items())]
    lines += [f"FAIL {failure}" for failure in failures[:20]]
    if len(failures) > 20:
        lines.append(f"FAIL and {len(failures) - 20} more")
    lines.append("result: " + ("FAIL" if failures else "pass"))
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
