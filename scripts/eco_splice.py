import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Copy the routing of the ECO nets from the router's DEF into the patched DEF.")
parser.add_argument("input_def", help="patched DEF that the router read")
parser.add_argument("routed_def", help="DEF written by the router's session")
parser.add_argument("nets", help="file of net names, one a line")
parser.add_argument("output_def")
args = parser.parse_args()

with open(args.nets) as file:
    eco_nets = {line.strip() for line in file if line.strip()}

ROUTING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD) ")


def statements(path):
    """Yield (section, lines) for each statement of the DEF and each line outside a statement."""
    section = None
    statement = []
    with open(path, encoding="latin-1", newline="") as file:
        for line in file:
            if statement:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    yield section, statement
                    statement = []
                continue
            words = line.split(None, 1)
            if section and line.startswith("    - "):
                if line.rstrip().endswith(";"):
                    yield section, [line]
                else:
                    statement = [line]
                continue
            if words and words[0] == "END" and len(words) > 1:
                section = None
            elif words and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS"):
                section = words[0]
            yield None, [line]


def split_net(lines):
    """Return the net's name, its connection lines without the closing semicolon, and its routing lines."""
    name = lines[0].split()[1]
    for index, line in enumerate(lines):
        if ROUTING.match(line):
            return name, lines[:index], lines[index:]
    last = re.sub(r"\s*;\s*$", "", lines[-1]) + "\n"
    return name, lines[:-1] + [last], []


def via_names(lines):
    return {line.split()[1] for line in lines if line.startswith("    - ")}


# routing of the listed nets, and the vias that the router's DEF defines
routed = {}
routed_vias = set()
for section, lines in statements(args.routed_def):
    if section == "VIAS":
        routed_vias |= via_names(lines)
    elif section == "NETS":
        name, head, routing = split_net(lines)
        if name in eco_nets:
            routed[name] = (head, routing)

missing = sorted(eco_nets - routed.keys())
unrouted = sorted(name for name, (head, routing) in routed.items() if not routing)
if missing or unrouted:
    sys.exit(f"splice: not in the routed DEF: {' '.join(missing)}; without wires: {' '.join(unrouted)}")

# every via that the new wires use must already be defined in the input, because its VIAS section is kept
used_vias = set()
for head, routing in routed.values():
    used_vias.update(re.findall(r"\)[ \t]+([A-Za-z_][\w.\[\]]*)", "".join(routing)))
used_vias -= {"RECT", "MASK", "VIRTUAL"}

input_vias = set()
spliced = set()
faults = []
with open(args.output_def, "w", encoding="latin-1", newline="") as output:
    for section, lines in statements(args.input_def):
        if section == "VIAS":
            input_vias |= via_names(lines)
        if section != "NETS" or lines[0].split()[1] not in eco_nets:
            output.writelines(lines)
            continue
        name, head, routing = split_net(lines)
        routed_head, routed_routing = routed[name]
        if "".join(head).split() != "".join(routed_head).split():
            faults.append(f"connections of {name} differ between the two DEFs")
        output.writelines(head + routed_routing)
        spliced.add(name)

undefined = sorted(used_vias & (routed_vias - input_vias))
if undefined:
    faults.append(f"the new wires use vias that the input DEF does not define: {' '.join(undefined)}")
if spliced != eco_nets:
    faults.append(f"not in the input DEF: {' '.join(sorted(eco_nets - spliced))}")
if faults:
    os.remove(args.output_def)
    sys.exit("splice: " + "; ".join(faults))
print(f"splice: {len(spliced)} nets routed into {args.output_def}")
