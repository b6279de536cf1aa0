import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser(description="Compare a metal-only ECO's DEF with its base: nets, wires and cells.")
parser.add_argument("base_def")
parser.add_argument("output_def")
parser.add_argument("--nets", required=True, help="file of the nets that the ECO may change, one a line")
args = parser.parse_args()

with open(args.nets) as file:
    eco_nets = {line.strip() for line in file if line.strip()}

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ", re.M)


def read_def(path):
    """Statements of the four compared sections by name, and every other line of the file."""
    sections = {name: {} for name in SECTIONS}
    rest = []
    section = None
    statement = []
    with open(path, encoding="latin-1") as file:
        for line in file:
            if statement:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    sections[section][statement[0].split()[1]] = "".join(statement)
                    statement = []
                continue
            if section and line.startswith("    - "):
                statement = [line]
                if line.rstrip().endswith(";"):
                    sections[section][line.split()[1]] = line
                    statement = []
                continue
            words = line.split()
            if words[:1] == ["END"] and words[1:2] == [section]:
                section = None
            elif words and words[0] in SECTIONS:
                section = words[0]
            if section is None:
                rest.append(line)
    return sections, rest


def split_net(text):
    """Connections of a net statement, and its routing as a list of paths."""
    match = ROUTING.search(text)
    head = text[:match.start()] if match else text.rstrip().rstrip(";")
    routing = text[match.end():].rstrip().rstrip(";") if match else ""
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
    paths = [" ".join(path.split()) for path in re.split(r"\bNEW\b", routing) if path.strip()]
    return connections, paths


def path_length(path):
    """Wire length of one path in database units, counting the moves between its points."""
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path.split(" RECT ")[0]):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def path_parts(path):
    """Layer of a path's wire, if it has one, and the vias that it places."""
    words = path.split()
    vias = re.findall(r"\) ([A-Za-z_][\w.\[\]]*)", path)
    vias = [via for via in vias if via not in ("RECT", "MASK")]
    has_wire = path_length(path) > 0 or " RECT " in f" {path} "
    return (words[0] if has_wire else None), vias


def placement(text):
    words = text.split()
    match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", text)
    return words[2], match.groups() if match else None


base, base_rest = read_def(args.base_def)
output, output_rest = read_def(args.output_def)
faults = []

# cells
base_cells, output_cells = base["COMPONENTS"], output["COMPONENTS"]
added = sorted(output_cells.keys() - base_cells.keys())
removed = sorted(base_cells.keys() - output_cells.keys())
moved = []
swapped = []
for name in sorted(base_cells.keys() & output_cells.keys()):
    if base_cells[name] == output_cells[name]:
        continue
    (base_master, base_place), (output_master, output_place) = placement(base_cells[name]), placement(output_cells[name])
    if base_place != output_place:
        moved.append(name)
    if base_master != output_master:
        swapped.append(name)
print(f"cells: {len(output_cells)} in the output, {len(added)} added, {len(removed)} removed, {len(moved)} moved, "
      f"{len(swapped)} of another master")
for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("of another master", swapped)):
    for name in names:
        faults.append(f"cell {name} {kind}")

# nets
changed = []
usage = {"added": (Counter(), Counter()), "removed": (Counter(), Counter())}
base_nets, output_nets = base["NETS"], output["NETS"]
for name in sorted(base_nets.keys() | output_nets.keys()):
    base_text, output_text = base_nets.get(name), output_nets.get(name)
    if base_text == output_text:
        continue
    listed = name in eco_nets
    if base_text is None or output_text is None:
        what = "added" if base_text is None else "removed"
        changed.append(f"{name:24} {'listed' if listed else 'NOT LISTED':10}  net {what}")
        if not listed:
            faults.append(f"net {name} outside the list {what}")
        continue
    base_connections, base_paths = split_net(base_text)
    output_connections, output_paths = split_net(output_text)
    differences = []
    if base_connections != output_connections:
        differences.append("connections")
    parts = {}
    if sorted(base_paths) != sorted(output_paths):
        differences.append("wiring")
        old, new = Counter(base_paths), Counter(output_paths)
        for kind, paths in (("added", new - old), ("removed", old - new)):
            net_layers, net_vias = set(), set()
            for path in paths:
                layer, placed = path_parts(path)
                if layer:
                    net_layers.add(layer)
                net_vias.update(placed)
            usage[kind][0].update(net_layers)
            usage[kind][1].update(net_vias)
            parts[kind] = " ".join(sorted(net_layers) + sorted(net_vias)) or "-"
    if not differences:
        differences.append("format")
    before = sum(map(path_length, base_paths)) / 1000
    after = sum(map(path_length, output_paths)) / 1000
    line = f"{name:24} {'listed' if listed else 'NOT LISTED':10}  {'+'.join(differences):19} {before:7.2f} -> {after:7.2f} um"
    if parts:
        line += f"  added {parts['added']}  removed {parts['removed']}"
    changed.append(line)
    if not listed:
        faults.append(f"net {name} outside the list differs ({', '.join(differences)})")

print(f"nets: {len(output_nets)} in the output, {len(changed)} differ, {len(eco_nets)} listed")
for line in changed:
    print(f"  {line}")
unchanged = sorted(name for name in eco_nets if base_nets.get(name) == output_nets.get(name))
if unchanged:
    print(f"listed nets with the same wiring as the base: {' '.join(unchanged)}")
for kind, (layers, vias) in usage.items():
    counts = [f"{item} ({count})" for counter in (layers, vias) for item, count in sorted(counter.items())]
    print(f"{kind} wires, layers and vias (nets): {' '.join(counts) or '-'}")

# supplies, fill wiring, ports and the rest of the file
for section in ("SPECIALNETS", "PINS"):
    for name in sorted(base[section].keys() | output[section].keys()):
        if base[section].get(name) != output[section].get(name):
            faults.append(f"{section.lower()} entry {name} differs")
if base_rest != output_rest:
    lines = [line for line in set(base_rest) ^ set(output_rest)]
    faults.append(f"lines outside the cells, pins and nets differ ({len(lines)} lines)")

for fault in faults:
    print(f"FAIL {fault}")
print("FAIL" if faults else "PASS", f"{len(faults)} faults")
sys.exit(1 if faults else 0)
