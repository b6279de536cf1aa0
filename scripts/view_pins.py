import argparse
import re
import sys
import tomllib
from collections import defaultdict

import klayout.db as db

parser = argparse.ArgumentParser(description="Hold the hand-off views' pins to each other and to the final layout.")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, which the views must follow")
parser.add_argument("--tech", required=True, help="KLayout technology file with the GDS layer map")
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--power", required=True, help="sign-off configuration whose [power] sources are the bumps")
parser.add_argument("--top", default="llc_bank")
args = parser.parse_args()

failures = 0


def verdict(name, problems, summary):
    global failures
    if problems:
        failures += 1
        more = f", and {len(problems) - 5} more" if len(problems) > 5 else ""
        print(f"FAIL {name}: {'; '.join(problems[:5])}{more}")
    else:
        print(f"PASS {name}: {summary}")


def edge(rect, width, height):
    left, bottom, right, top = rect
    sides = [side for side, touches in (("west", left <= 0), ("east", right >= width), ("south", bottom <= 0),
                                        ("north", top >= height)) if touches]
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def bus_ranges(bits):
    buses = defaultdict(set)
    for name in bits:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses[found.group(1)].add(int(found.group(2)))
    return {bus: (min(indexes), max(indexes), len(indexes)) for bus, indexes in buses.items()}


# layout
with open(args.def_file) as layout:
    text = layout.read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) / scale for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
width, height = die[2] - die[0], die[3] - die[1]
section = text[text.index("\nPINS "):text.index("\nEND PINS")]
del text
layout_pins = {}
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    use = re.search(r"\+ USE (\w+)", block).group(1)
    if use in ("POWER", "GROUND"):
        continue
    shapes = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\w+)", block)
    if len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"layout pin {name} has {len(shapes)} shapes or no upright placement, which this check does not read")
    layer, *corners = shapes[0]
    x, y = int(place.group(1)), int(place.group(2))
    rect = tuple(round((int(corners[i]) + (x, y)[i % 2]) / scale, 3) for i in range(4))
    direction = re.search(r"\+ DIRECTION (\w+)", block).group(1).lower()
    layout_pins[name] = {"direction": direction, "layer": layer, "rect": rect, "edge": edge(rect, width, height)}

# abstract
with open(args.lef) as abstract:
    lef = abstract.read()
macro = re.search(rf"^MACRO {args.top}\n(.*?)^END {args.top}", lef, re.M | re.S).group(1)
size = tuple(float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", macro).groups())
lef_pins = {}
lef_supplies = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro, re.M | re.S):
    shapes = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found:
            shapes.append((layer, tuple(round(float(value), 3) for value in found.groups())))
    use = re.search(r"USE (\w+) ;", body).group(1)
    direction = re.search(r"DIRECTION (\w+) ;", body).group(1).lower()
    if use in ("POWER", "GROUND"):
        lef_supplies[name] = {"use": use, "shapes": shapes}
    else:
        lef_pins[name] = {"direction": direction, "shapes": shapes}

# timing models
models = {}
for path in args.liberty:
    with open(path) as model:
        liberty = model.read()
    cell = re.search(rf'cell\s*\(\s*"?{args.top}"?\s*\)\s*{{', liberty)
    if not cell:
        sys.exit(f"{path} has no cell {args.top}")
    body = liberty[cell.end():]
    pins = {name: direction for name, direction in
            re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', body)}
    types = {name: (int(low), int(high)) for name, high, low in
             re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)', liberty)}
    buses = {name: types.get(kind) for name, kind in re.findall(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)', body)}
    models[path] = {"pins": pins, "buses": buses}

# netlist
with open(args.netlist) as netlist:
    verilog = netlist.read()
module = re.search(rf"^module {args.top}\b(.*?)^endmodule", verilog, re.M | re.S).group(1)
netlist_pins = {}
netlist_buses = {}
for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", module, re.M):
    if high:
        netlist_buses[name] = (min(int(high), int(low)), max(int(high), int(low)))
        for index in range(netlist_buses[name][0], netlist_buses[name][1] + 1):
            netlist_pins[f"{name}[{index}]"] = direction
    else:
        netlist_pins[name] = direction

# layout stream: pin labels of the top cell, on the label layers of the layer map
technology = open(args.tech).read()
label_layers = {(int(layer), int(datatype)): name for name, layer, datatype in
                re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", technology)}
stream = db.Layout()
stream.read(args.gds)
top = stream.top_cell()
gds_labels = defaultdict(list)
for index in stream.layer_indexes():
    info = stream.get_info(index)
    layer = label_layers.get((info.layer, info.datatype))
    if layer is None:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            gds_labels[shape.text_string].append((layer, shape.text_pos.x * stream.dbu, shape.text_pos.y * stream.dbu))
gds_bbox = top.dbbox()

# names
reference = set(layout_pins)
views = {"abstract": set(lef_pins), "netlist": set(netlist_pins),
         "GDS labels": set(gds_labels) - set(lef_supplies)}
views.update({f"model {path.rsplit('/', 1)[-1]}": set(model["pins"]) for path, model in models.items()})
problems = []
for view, names in views.items():
    for name in sorted(reference - names)[:3]:
        problems.append(f"{view} lacks {name}")
    for name in sorted(names - reference)[:3]:
        problems.append(f"{view} has {name}, which the layout lacks")
verdict("names", problems, f"{len(reference)} signal pins in the layout, abstract, netlist, GDS and {len(models)} models")

# directions
problems = []
for name, pin in sorted(layout_pins.items()):
    found = {"abstract": lef_pins.get(name, {}).get("direction"), "netlist": netlist_pins.get(name)}
    found.update({path.rsplit("/", 1)[-1]: model["pins"].get(name) for path, model in models.items()})
    for view, direction in found.items():
        if direction is not None and direction != pin["direction"]:
            problems.append(f"{name} is {direction} in {view} and {pin['direction']} in the layout")
verdict("directions", problems, "every pin has the layout's direction in every view")

# buses
reference_buses = bus_ranges(layout_pins)
problems = []
for bus, (low, high, count) in sorted(reference_buses.items()):
    if count != high - low + 1:
        problems.append(f"layout bus {bus} has gaps")
    if netlist_buses.get(bus) != (low, high):
        problems.append(f"{bus} is {netlist_buses.get(bus)} in the netlist and {(low, high)} in the layout")
    if bus_ranges(lef_pins).get(bus) != (low, high, count):
        problems.append(f"{bus} is {bus_ranges(lef_pins).get(bus)} in the abstract")
    for path, model in models.items():
        if model["buses"].get(bus) != (low, high):
            problems.append(f"{bus} is {model['buses'].get(bus)} in {path.rsplit('/', 1)[-1]}")
for bus in sorted(set(netlist_buses) - set(reference_buses)):
    problems.append(f"the netlist has a bus {bus}, which the layout lacks")
verdict("buses", problems, f"{len(reference_buses)} buses with the layout's ranges in every view")

# abstract outline and pin shapes
problems = []
if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
    problems.append(f"abstract is {size[0]} x {size[1]} um, the die {width} x {height} um")
edges = defaultdict(int)
for name, pin in sorted(layout_pins.items()):
    shapes = lef_pins.get(name, {}).get("shapes", [])
    if [(pin["layer"], pin["rect"])] != shapes:
        problems.append(f"{name} is {shapes} in the abstract and {pin['layer']} {pin['rect']} in the layout")
    edges[f"{pin['layer']} {pin['edge']}"] += 1
verdict("abstract", problems, f"{size[0]} x {size[1]} um, pins on the layout's layers and edges: "
        + ", ".join(f"{count} {key}" for key, count in sorted(edges.items())))

# supply pins under the bumps
with open(args.power, "rb") as configuration:
    sources = tomllib.load(configuration)["power"]["sources"]
problems = []
for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    supply = lef_supplies.get(net)
    if not supply or supply["use"] != use:
        problems.append(f"{net} is no {use} pin of the abstract")
        continue
    layers = {layer for layer, _ in supply["shapes"]}
    if not {"M8", "M9"} <= layers:
        problems.append(f"{net} has shapes on {sorted(layers)} only")
    for layer, x, y in sources.get(net, []):
        if not any(shape_layer == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                   for shape_layer, rect in supply["shapes"]):
            problems.append(f"the {net} bump at {x} {y} on {layer} lies on no pin shape")
bumps = sum(len(points) for points in sources.values())
verdict("supplies", problems, f"VDD and VSS pins on M8 and M9 under all {bumps} feed points of the bumps")

# GDS labels on their pins
problems = []
if top.name != args.top:
    problems.append(f"top cell is {top.name}")
if abs(gds_bbox.width() - width) > 0.0005 or abs(gds_bbox.height() - height) > 0.0005:
    problems.append(f"GDS top cell spans {gds_bbox.width()} x {gds_bbox.height()} um")
for cell in stream.each_cell():
    if cell.is_empty():
        problems.append(f"cell {cell.name} is empty")
for name, pin in sorted(layout_pins.items()):
    for layer, x, y in gds_labels.get(name, []):
        left, bottom, right, top_edge = pin["rect"]
        if layer != pin["layer"] or not (left - 0.0005 <= x <= right + 0.0005 and bottom - 0.0005 <= y <= top_edge + 0.0005):
            problems.append(f"label {name} on {layer} at {x:.3f} {y:.3f} is off its pin")
verdict("GDS", problems, f"top cell {top.name}, {sum(map(len, gds_labels.values()))} labels, each on its pin, "
        f"and no empty cell")

sys.exit(1 if failures else 0)
