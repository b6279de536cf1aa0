#!/usr/bin/env python3
"""Phase windows of the testbench's load run, and agreement between the runs that record them."""

import re
import sys

PHASES = [
    ("full", "full_load_start_ns", "full_load_end_ns"),
    ("quarter", "quarter_load_start_ns", "quarter_load_end_ns"),
    ("idle", "idle_start_ns", "idle_end_ns"),
    ("open", "idle_start_ns", "idle_end_ns"),
]
MARK = re.compile(r"^ACTIVITY MARK (\S+) ns cycle (\d+) requests (\d+) responses (\d+)$")


def windows(log):
    figures = {}
    for line in open(log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
    if not any(line.strip() == "BENCH PASS" for line in open(log)):
        print(f"error: the load run in {log} did not pass", file=sys.stderr)
        return 1
    for phase, start, end in PHASES:
        if start not in figures or end not in figures:
            print(f"error: {log} lacks FIGURE {start} or {end}", file=sys.stderr)
            return 1
        if figures[end] - figures[start] < 100.0:
            print(f"error: phase {phase} lasts {figures[end] - figures[start]:.1f} ns", file=sys.stderr)
            return 1
        print(f"{phase} {figures[start]:.1f} {figures[end]:.1f}")
    return 0


def marks(logs):
    seen = {}
    count = 0
    for log in logs:
        found = 0
        for line in open(log):
            match = MARK.match(line.strip())
            if not match:
                continue
            found += 1
            time, progress = match.group(1), match.groups()[1:]
            if time in seen and seen[time][0] != progress:
                print(f"error: at {time} ns {log} reports {progress}, {seen[time][1]} reports {seen[time][0]}")
                return 1
            seen.setdefault(time, (progress, log))
        if found == 0:
            print(f"error: {log} holds no ACTIVITY MARK line")
            return 1
        count += found
    print(f"{count} marks at {len(seen)} times agree")
    return 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "windows":
        return windows(sys.argv[2])
    if len(sys.argv) >= 3 and sys.argv[1] == "marks":
        return marks(sys.argv[2:])
    print("usage: load_phases.py windows LOG | marks LOG...", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
