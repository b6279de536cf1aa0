import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write a mode's constraints as one SDC that needs no other file.")
parser.add_argument("mode_sdc", type=Path)
parser.add_argument("output", type=Path)
parser.add_argument("--arrival", action="append", required=True, metavar="CORNER=FILE",
                    help="clock arrivals of one corner: clock, mean, early and late arrival in ps, and register")
args = parser.parse_args()

arrivals = {}
for item in args.arrival:
    corner, path = item.split("=", 1)
    arrivals[corner] = {fields[0]: fields[2:4] for fields in map(str.split, Path(path).read_text().splitlines())
                        if fields and not fields[0].startswith("#")}
corners = list(arrivals)
clocks = list(arrivals[corners[0]])
if any(list(table) != clocks for table in arrivals.values()):
    sys.exit("the corners' arrival files name different clocks")

clock_variables = {}
table = " ".join(corner + " {" + " ".join(f"{clock} {{{' '.join(arrivals[corner][clock])}}}" for clock in clocks) + "}"
                 for corner in corners)
reason = [
    "# The bank's own constraints count every port budget from the clock arrival at the register nearest the mean",
    "# arrival, which the sign-off command's SDC procedures find as the constraints are read. Here that register's",
    "# early and late arrivals on the final layout, with the port drivers above, take their place. The timer takes",
    "# the late one for input launch and output hold and the early one for input hold launch and output setup, so",
    "# each input delay adds the arrival and each output delay takes it off. Set bank_corner to typical or fast",
    "# ahead of this file for those corners.",
    "if {![info exists ::bank_corner]} {",
    "    set ::bank_corner slow",
    "}",
    "# early and late clock arrival in ps, by corner",
    f"set clock_arrival [dict get {{{table}}} $::bank_corner]",
]


skipping = []


def rewrite(line):
    # the procedure that picks the reference register goes, since the arrivals below replace it
    if skipping:
        if re.match(r"\}\s*$", line):
            skipping.clear()
        return []
    if re.match(r"proc port_clock\b", line):
        skipping.append(line)
        return []
    if re.match(r"\s*source\s+/opt/signoff/", line):
        return reason
    found = re.match(r"(\s*)set (\w+)_(setup|hold) \[port_clock (\w+) (max|min)\]\s*$", line)
    if found:
        indent, prefix, _, clock, _ = found.groups()
        if clock not in clocks:
            sys.exit(f"no arrival measured for {clock}")
        if prefix in clock_variables:
            return []
        clock_variables[prefix] = clock
        return [f"{indent}set {prefix}_clock {{-clock {clock}}}",
                f"{indent}lassign [dict get $clock_arrival {clock}] {prefix}_early {prefix}_late"]
    found = re.match(r"(\s*set_(input|output)_delay )\{\*\}\$(\w+)_(setup|hold) (-max|-min) (\S+)( .*)$", line)
    if found:
        head, direction, prefix, _, side, delay, tail = found.groups()
        if prefix not in clock_variables:
            sys.exit(f"a port delay uses ${prefix}_setup or _hold before it is set: {line.strip()}")
        sign = "+" if direction == "input" else "-"
        edge = "late" if (direction == "input") == (side == "-max") else "early"
        return [f"{head}{{*}}${prefix}_clock {side} [expr {{{delay} {sign} ${prefix}_{edge}}}]{tail}"]
    found = re.match(r"(\s*set_(input|output)_delay \{\*\}\$(\w+)_clock (-max|-min)) (\S+)( .*)$", line)
    if found:
        head, direction, prefix, side, delay, tail = found.groups()
        if prefix not in clock_variables:
            sys.exit(f"a port delay uses ${prefix}_clock before it is set: {line.strip()}")
        sign = "+" if direction == "input" else "-"
        edge = "late" if (direction == "input") == (side == "-max") else "early"
        return [f"{head} [expr {{{delay} {sign} ${prefix}_{edge}}}]{tail}"]
    return [line]


def expand(path):
    for line in path.read_text().splitlines():
        shared = re.match(r"\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", line)
        if shared:
            yield from expand(path.parent / shared.group(1))
        else:
            yield line


lines = []
for line in expand(args.mode_sdc):
    lines.extend(rewrite(line))

# nothing may lead outside the file
text = "\n".join(lines) + "\n"
left = [line for line in lines if re.match(r"\s*source\b", line) or "at_mean_arrival" in line or "port_clock" in line
        or "/opt/" in line]
if left:
    sys.exit("lines that need another file:\n" + "\n".join(left))
args.output.write_text(text)
