#!/usr/bin/env python3
"""Runs one part of the full sign-off and records its result, wall time and peak memory."""
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def tree_rss(root):
    """Resident memory of a process and all its descendants, in bytes."""
    children = {}
    resident = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(entry.name))
            resident[int(entry.name)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += resident.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, help="file that gets pass or FAIL and the figures")
    parser.add_argument("--record", required=True, help="table to which one line is appended")
    parser.add_argument("--needs", nargs="*", default=[], help="status files of parts that must have passed")
    parser.add_argument("--summary", help="the level's list of own checks, to which 'check: result' is appended")
    parser.add_argument("--check", help="the check's name in that list, by default the part's")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    start = time.time()
    peak = 0
    missing = [need for need in args.needs
               if not Path(need).is_file() or not Path(need).read_text().startswith("pass")]
    if missing:
        result = "FAIL, not run: " + ", ".join(Path(need).stem + " did not pass" for need in missing)
        Path(args.log).write_text(result + "\n")
    else:
        with open(args.log, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            while process.poll() is None:
                peak = max(peak, tree_rss(process.pid))
                time.sleep(2)
        result = "pass" if process.returncode == 0 else f"FAIL, exit {process.returncode}, see {args.log}"

    minutes = (time.time() - start) / 60
    line = f"{args.name}\t{result}\t{minutes:.1f} min\t{peak / 2**30:.1f} GB"
    Path(args.status).write_text(line.split("\t", 1)[1] + "\n")
    with open(args.record, "a") as record:
        record.write(line + "\n")
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(f"{args.check or args.name}: {result}, {minutes:.0f} min\n")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
