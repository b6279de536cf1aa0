#!/usr/bin/env python3
"""Give every cell pin of a flat netlist the activity of its net.

The simulator writes a SAIF file with one entry for each net of the flat
netlist, but static power analysis looks activity up by cell pin. This
writes a SAIF file in which each instance holds its own pins.
"""

import argparse
import re
import sys

from flat_netlist import read_netlist

CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character in " \t\r\n":
            position += 1
        elif character in "()":
            yield character
            position += 1
        else:
            start = position
            atom = []
            while position < length and text[position] not in " \t\r\n()":
                if text[position] == "\\" and position + 1 < length:
                    position += 1
                atom.append(text[position])
                position += 1
            if not atom:
                raise SystemExit(f"error: empty name at offset {start}")
            yield "".join(atom)


def parse(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SystemExit("error: unbalanced parentheses in the activity file")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise SystemExit("error: the activity file does not hold one SAIFILE")
    return stack[0][0]


def find_scope(node, path):
    for name in path:
        matches = [child for child in node if isinstance(child, list) and child[:1] == ["INSTANCE"] and child[1] == name]
        if len(matches) != 1:
            raise SystemExit(f"error: scope {name} found {len(matches)} times in the activity file")
        node = matches[0]
    return node


def read_activity(path, scope):
    tree = parse(open(path).read())
    if tree[:1] != ["SAIFILE"]:
        raise SystemExit(f"error: {path} is not a SAIF file")
    header = {child[0]: child[1:] for child in tree[1:] if isinstance(child, list) and child[0] != "INSTANCE"}
    duration = int(header["DURATION"][0])
    timescale = " ".join(header.get("TIMESCALE", ["1", "ps"]))
    instance = find_scope(tree[1:], scope)
    nets = {}
    for block in instance:
        if not (isinstance(block, list) and block[:1] == ["NET"]):
            continue
        for entry in block[1:]:
            values = {item[0]: int(item[1]) for item in entry[1:]}
            if not {"T0", "T1", "TX", "TC"} <= values.keys():
                raise SystemExit(f"error: net {entry[0]} lacks a field: {entry}")
            nets[entry[0]] = values
    if not nets:
        raise SystemExit(f"error: no nets under {'/'.join(scope)}")
    return duration, timescale, nets


def escape(name):
    return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)


def entry(name, values):
    return f"({escape(name)} (T0 {values['T0']}) (T1 {values['T1']}) (TX {values['TX']}) (TC {values['TC']}))"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("output")
    parser.add_argument("--scope", required=True, help="path of the design in the activity file, parts joined by /")
    parser.add_argument("--max-missing-pct", type=float, default=0.5)
    parser.add_argument("--max-unknown-pct", type=float, default=1.0)
    arguments = parser.parse_args()

    scope = arguments.scope.split("/")
    duration, timescale, nets = read_activity(arguments.activity, scope)
    ports, instances, _ = read_netlist(arguments.netlist)

    pins = 0
    missing = []
    unknown_time = 0
    lines = []
    for name, _, connections in instances:
        rows = []
        for pin, net in connections:
            if net in CONSTANTS:
                level = CONSTANTS[net]
                values = {"T0": duration if level == "0" else 0, "T1": duration if level == "1" else 0, "TX": 0, "TC": 0}
            elif net in nets:
                values = nets[net]
            else:
                missing.append(f"{name}/{pin} on {net}")
                continue
            pins += 1
            unknown_time += values["TX"]
            rows.append(entry(pin, values))
        if rows:
            lines.append(f"(INSTANCE {escape(name)}")
            lines.append("(NET")
            lines.extend(rows)
            lines.append(")")
            lines.append(")")

    port_rows = [entry(port, nets[port]) for port in ports if port in nets]
    missing.extend(f"port {port}" for port in ports if port not in nets)

    with open(arguments.output, "w") as output:
        output.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        output.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for part in scope:
            output.write(f"(INSTANCE {escape(part)}\n")
        output.write("(NET\n" + "\n".join(port_rows) + "\n)\n")
        output.write("\n".join(lines) + "\n")
        output.write(")\n" * len(scope))
        output.write(")\n")

    total = pins + len(missing)
    missing_pct = 100.0 * len(missing) / total if total else 100.0
    unknown_pct = 100.0 * unknown_time / (duration * pins) if pins else 100.0
    print(f"pins {pins}, without activity {len(missing)} ({missing_pct:.2f}%), unknown {unknown_pct:.3f}% of the time")
    for line in missing[:10]:
        print(f"no activity: {line}")
    if missing_pct > arguments.max_missing_pct:
        print(f"error: {missing_pct:.2f}% of the pins have no activity, more than {arguments.max_missing_pct}%")
        return 1
    if unknown_pct > arguments.max_unknown_pct:
        print(f"error: pins are unknown {unknown_pct:.3f}% of the time, more than {arguments.max_unknown_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
