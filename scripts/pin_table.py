#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_def(path):
    units = None
    die = None
    pins = []
    stripes = []
    section = None
    statement = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif words[0] in ("PINS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                statement += words
                if words[-1] == ";":
                    pins.append(parse_pin(statement))
                    statement = []
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                for keyword in ("NEW", "ROUTED"):
                    if keyword in words and "STRIPE" in words:
                        at = words.index(keyword)
                        # width zero marks a via, not a wire
                        if words[at + 1] in ("M8", "M9") and int(words[at + 2]) > 0:
                            stripes.append((net, words[at + 1], int(words[at + 2]), stripe_ends(words)))
    if units is None or die is None or not pins:
        sys.exit(f"pin_table: {path} has no units, die area or pins")
    return units, die, pins, stripes


def stripe_ends(words):
    points = []
    at = words.index("(")
    while at < len(words) and words[at] == "(":
        point = []
        for index, word in enumerate(words[at + 1:at + 3]):
            point.append(points[-1][index] if word == "*" else int(word))
        points.append(point)
        at += 4
    return points[0] + points[1]


def parse_pin(words):
    name = words[1]
    direction = words[words.index("DIRECTION") + 1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    layer_at = words.index("LAYER")
    layer = words[layer_at + 1]
    numbers = [int(word) for word in words[layer_at + 2:layer_at + 10] if re.fullmatch(r"-?\d+", word)]
    for status in ("PLACED", "FIXED"):
        if status in words:
            at = words.index(status)
            origin = (int(words[at + 2]), int(words[at + 3]))
            orientation = words[at + 5]
            break
    else:
        sys.exit(f"pin_table: pin {name} is not placed")
    if orientation != "N":
        sys.exit(f"pin_table: pin {name} has orientation {orientation}")
    x = origin[0] + (numbers[0] + numbers[2]) / 2
    y = origin[1] + (numbers[1] + numbers[3]) / 2
    return {"name": name, "direction": direction, "use": use, "layer": layer, "x": x, "y": y}


def edge_of(pin, die):
    distances = {"west": pin["x"], "east": die[0] - pin["x"], "south": pin["y"], "north": die[1] - pin["y"]}
    return min(distances, key=distances.get)


def split_name(name):
    match = BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def microns(value, units):
    return f"{value / units:.3f}"


def port_rows(pins, die, units):
    ports = defaultdict(list)
    order = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port, bit = split_name(pin["name"])
        if port not in ports:
            order.append(port)
        ports[port].append((bit, pin))
    edge_order = ["west", "east", "south", "north"]
    rows = []
    for port in order:
        bits = ports[port]
        edges = {edge_of(pin, die) for _, pin in bits}
        if len(edges) != 1:
            sys.exit(f"pin_table: port {port} lies on edges {sorted(edges)}")
        edge = edges.pop()
        along = [pin["y"] if edge in ("west", "east") else pin["x"] for _, pin in bits]
        layers = sorted({pin["layer"] for _, pin in bits})
        span = microns(min(along), units) if len(along) == 1 else \
            f"{microns(min(along), units)} to {microns(max(along), units)}"
        rows.append((edge_order.index(edge), port, DIRECTIONS[bits[0][1]["direction"]], len(bits), edge,
                     ", ".join(layers), span))
    rows.sort(key=lambda row: row[0])
    return [row[1:] for row in rows]


def position_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port, bit = split_name(pin["name"])
        rows.append(((port, -1 if bit is None else bit), pin["name"], pin["layer"],
                     microns(pin["x"], units), microns(pin["y"], units)))
    rows.sort(key=lambda row: row[0])
    return [row[1:] for row in rows]


def strap_rows(stripes, units):
    groups = defaultdict(list)
    for net, layer, width, (x1, y1, x2, y2) in stripes:
        vertical = x1 == x2
        centre = x1 if vertical else y1
        extent = (min(y1, y2), max(y1, y2)) if vertical else (min(x1, x2), max(x1, x2))
        groups[(layer, net, vertical)].append((centre, width, extent))
    rows = []
    for (layer, net, vertical), straps in sorted(groups.items()):
        centres = sorted(centre for centre, _, _ in straps)
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            sys.exit(f"pin_table: {net} straps on {layer} have uneven pitch {sorted(steps)}")
        widths = sorted({width for _, width, _ in straps})
        low = min(extent[0] for _, _, extent in straps)
        high = max(extent[1] for _, _, extent in straps)
        rows.append((layer, net, "vertical" if vertical else "horizontal", len(straps), microns(centres[0], units),
                     microns(centres[-1], units), microns(steps.pop(), units) if steps else "",
                     ", ".join(microns(width, units) for width in widths),
                     f"{microns(low, units)} to {microns(high, units)}"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", choices=["ports", "positions", "straps"])
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    units, die, pins, stripes = read_def(arguments.def_file)

    if arguments.table == "ports":
        header = ("Port", "Dir", "Width", "Edge", "Layers", "Centres along the edge (um)")
        print(simple_table(header, port_rows(pins, die, units)))
    elif arguments.table == "positions":
        header = ("Pin", "Layer", "x (um)", "y (um)")
        print(simple_table(header, position_rows(pins, units)))
    else:
        if not stripes:
            sys.exit(f"pin_table: {arguments.def_file} has no M8 or M9 straps")
        header = ("Layer", "Net", "Direction", "Straps", "First centre (um)", "Last centre (um)", "Pitch (um)",
                  "Width (um)", "Extent (um)")
        print(simple_table(header, strap_rows(stripes, units)))


if __name__ == "__main__":
    main()
