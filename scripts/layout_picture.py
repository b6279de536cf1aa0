import argparse
import collections
import csv
import hashlib
import json
import os
import re
import subprocess
import tempfile
import tomllib

import numpy
from openroad import Design, Tech

MACRO_ROLES = {
    "fakeram7_256x256": "data",
    "fakeram7_256x32": "SEC-DED",
    "fakeram_256x64": "BCH",
    "fakeram7_64x256": "tag",
}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TILE_INDEX = re.compile(r"^g_tile\\?\[(\d+)\\?\]")

UNITS = [
    ("request stage", "#4e79a7", ["u_req_stage"]),
    ("tag lookup", "#f28e2b", ["u_tag_lookup"]),
    ("issue control", "#e15759", ["u_issue_control"]),
    ("data tiles", "#76b7b2", ["g_tile"]),
    ("SEC-DED check", "#59a14f", ["u_sector_check"]),
    ("BCH lanes", "#edc948", ["u_bch_unit"]),
    ("write merge", "#b07aa1", ["u_rmw_merge"]),
    ("response queue", "#ff9da7", ["u_rsp_queue"]),
    ("memory test", "#9c755f", ["u_mbist"]),
    ("ring and registers", "#8cd17d", ["u_bank_regs", "u_ring_node", "u_access_sync", "u_ring_reset"]),
    ("clock tree", "#404040", ["clkbuf", "u_root_gate", "u_bch_unit_gate", "u_queue_gate"]),
    ("spare cells", "#17becf", ["spare_"]),
    ("other", "#b0b0b0", []),
]

LAYER_COLOURS = {
    "M2": "#c7c7c7",
    "M3": "#c7c7c7",
    "M4": "#c7c7c7",
    "M5": "#2171b5",
    "M6": "#31a354",
    "M7": "#fd8d3c",
    "M8": "#cb181d",
    "M9": "#6a51a3",
}

# white, yellow, orange, red, dark red
DROP_RAMP = [(1.0, 1.0, 1.0), (1.0, 0.93, 0.55), (0.99, 0.6, 0.25), (0.86, 0.2, 0.12), (0.5, 0.0, 0.1)]


kept_designs = []


def read_layout(def_file, lef_files):
    tech = Tech()
    for path in lef_files:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_file)
    # the block is freed with the design, so the design must outlive this call
    kept_designs.append((tech, design))
    return design.getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


def hex_rgb(colour):
    return numpy.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


class Canvas:
    def __init__(self, block, width, scale, left, top, bottom, folder):
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = [die.xMin() / self.dbu, die.yMin() / self.dbu, die.xMax() / self.dbu, die.yMax() / self.dbu]
        self.scale = scale
        self.left = left
        self.top = top
        self.width = width
        self.folder = folder
        self.height = top + round((self.die[3] - self.die[1]) * scale) + bottom
        self.commands = ["font DejaVu-Sans", "stroke-linejoin round"]
        self.images = []

    def x(self, microns):
        return self.left + (microns - self.die[0]) * self.scale

    def y(self, microns):
        return self.top + (self.die[3] - microns) * self.scale

    def box(self, rect):
        return [self.x(rect.xMin() / self.dbu), self.y(rect.yMax() / self.dbu),
                self.x(rect.xMax() / self.dbu), self.y(rect.yMin() / self.dbu)]

    def rectangle(self, x0, y0, x1, y1, fill="none", stroke="none", width=1.0, dash=None):
        self.commands.append(f"push graphic-context fill {fill} stroke {stroke} stroke-width {width}")
        if dash:
            self.commands.append(f"stroke-dasharray {dash}")
        self.commands.append(f"rectangle {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")
        self.commands.append("pop graphic-context")

    def line(self, x0, y0, x1, y1, stroke="black", width=1.0, dash=None):
        self.commands.append(f"push graphic-context fill none stroke {stroke} stroke-width {width}")
        if dash:
            self.commands.append(f"stroke-dasharray {dash}")
        self.commands.append(f"line {x0:.2f},{y0:.2f} {x1:.2f},{y1:.2f}")
        self.commands.append("pop graphic-context")

    def circle(self, x, y, radius, fill="none", stroke="black", width=1.0):
        self.commands.append(f"push graphic-context fill {fill} stroke {stroke} stroke-width {width}")
        self.commands.append(f"circle {x:.2f},{y:.2f} {x + radius:.2f},{y:.2f}")
        self.commands.append("pop graphic-context")

    def text(self, x, y, words, size=10, colour="black", halo=None, anchor="middle", rotate=0, weight="normal"):
        self.commands.append(f"push graphic-context translate {x:.2f},{y:.2f} rotate {rotate}")
        self.commands.append(f"font-size {size} font-weight {weight} text-anchor {anchor}")
        if halo:
            self.commands.append(f"stroke {halo} stroke-width 3 fill {halo} text 0,0 '{words}'")
        self.commands.append(f"stroke none fill {colour} text 0,0 '{words}'")
        self.commands.append("pop graphic-context")

    def raster(self, pixels, x, y):
        path = os.path.join(self.folder, f"raster{len(self.images)}.ppm")
        height, width, _ = pixels.shape
        with open(path, "wb") as stream:
            stream.write(f"P6\n{width} {height}\n255\n".encode())
            stream.write(pixels.astype(numpy.uint8).tobytes())
        self.images.append(f"image over {x:.2f},{y:.2f} {width},{height} '{path}'")

    def render(self, png_file):
        drawing = os.path.join(self.folder, "picture.mvg")
        with open(drawing, "w") as stream:
            stream.write(f"viewbox 0 0 {self.width} {self.height}\n")
            stream.write(f"push graphic-context fill white rectangle 0,0 {self.width},{self.height}\n")
            stream.write("pop graphic-context\n")
            stream.write("\n".join(self.images + self.commands) + "\n")
        subprocess.run(["convert", f"mvg:{drawing}", "-depth", "8", "+dither", "-colors", "192", f"PNG8:{png_file}"],
                       check=True)


def macros_of(block):
    found = []
    for inst in block.getInsts():
        role = MACRO_ROLES.get(inst.getMaster().getName())
        if role:
            match = TILE_INDEX.match(plain_name(inst))
            found.append((inst, role, match.group(1) if match else ""))
    if len(found) != 13:
        raise SystemExit(f"error: found {len(found)} macros, expected 13")
    return found


def draw_macros(canvas, macros, fill, labels):
    for inst, role, index in macros:
        x0, y0, x1, y1 = canvas.box(inst.getBBox())
        canvas.rectangle(x0, y0, x1, y1, fill=fill, stroke="#202020", width=1.2)
        if not labels:
            continue
        words = f"{role} {index}".strip()
        if x1 - x0 < 30:
            canvas.text((x0 + x1) / 2 + 4, (y0 + y1) / 2, words, size=9, rotate=-90)
        else:
            canvas.text((x0 + x1) / 2, (y0 + y1) / 2 + 4, words, size=11, weight="bold")


def draw_outline(canvas, block):
    x0, y0, x1, y1 = canvas.box(block.getDieArea())
    canvas.rectangle(x0, y0, x1, y1, stroke="black", width=1.5)
    x0, y0, x1, y1 = canvas.box(block.getCoreArea())
    canvas.rectangle(x0, y0, x1, y1, stroke="#707070", width=0.8, dash="3 2")


def legend(canvas, entries, top, columns):
    column_width = (canvas.width - 2 * canvas.left) / columns
    rows = (len(entries) + columns - 1) // columns
    for number, (words, colour, outline) in enumerate(entries):
        column, row = divmod(number, rows)
        x = canvas.left + column * column_width
        y = top + row * 15
        canvas.rectangle(x, y, x + 10, y + 10, fill=colour, stroke=outline or colour, width=1)
        canvas.text(x + 15, y + 9, words, size=10, anchor="start")
    return top + rows * 15


def unit_of(name):
    prefix = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    for number, (_, _, prefixes) in enumerate(UNITS):
        for start in prefixes:
            if prefix == start or (start in ("clkbuf", "spare_") and prefix.startswith(start)):
                return number
    if "." in name:
        return len(UNITS) - 1
    return None


def vote(units, open_cells, neighbours):
    while open_cells:
        decided = {}
        for number in open_cells:
            votes = collections.Counter(units[other] for other in neighbours[number] if units[other] is not None)
            if votes:
                decided[number] = votes.most_common(1)[0][0]
        if not decided:
            break
        for number, unit in decided.items():
            units[number] = unit
        open_cells = [number for number in open_cells if number not in decided]
    return open_cells


def cell_units(block, cells):
    """Unit of every cell, from its name where synthesis kept the hierarchy.

    Other cells take the unit of the cells that they drive, because the logic in front of a register
    is normally written in the register's own module. A cell that drives only ports takes the unit
    of all its neighbours.
    """
    index = {inst.getId(): number for number, inst in enumerate(cells)}
    units = [unit_of(plain_name(inst)) for inst in cells]
    loads = [[] for _ in cells]
    neighbours = [[] for _ in cells]
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName().startswith("clknet"):
            continue
        drivers, members = [], []
        for iterm in net.getITerms():
            number = index.get(iterm.getInst().getId())
            if number is None:
                continue
            members.append(number)
            if iterm.isOutputSignal():
                drivers.append(number)
        # a reset or test enable reaches every unit and says nothing about where a cell belongs
        if len(members) > 64:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
            if member in drivers:
                loads[member].extend(other for other in members if other not in drivers)

    open_cells = [number for number, unit in enumerate(units) if unit is None]
    open_cells = vote(units, open_cells, loads)
    for number in vote(units, open_cells, neighbours):
        units[number] = len(UNITS) - 1
    return units


def floorplan(args):
    block = read_layout(args.def_file, args.lef)
    margin = 18
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    scale = (args.width - 2 * margin) / ((die.xMax() - die.xMin()) / dbu)
    legend_rows = (len(UNITS) + 3) // 3
    canvas = Canvas(block, args.width, scale, margin, margin, 30 + 15 * legend_rows, args.scratch)

    # cells binned by unit at one bin a pixel, then smoothed over about 2 um
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName())]
    units = cell_units(block, cells)
    counts = collections.Counter(units)
    for number, (words, _, _) in enumerate(UNITS):
        print(f"{words}: {counts[number]} cells")
    columns = round((canvas.die[2] - canvas.die[0]) * scale)
    rows = round((canvas.die[3] - canvas.die[1]) * scale)
    area = numpy.zeros((len(UNITS), rows, columns))
    for inst, unit in zip(cells, units):
        box = inst.getBBox()
        column = int(canvas.x((box.xMin() + box.xMax()) / 2 / dbu) - margin)
        row = int(canvas.y((box.yMin() + box.yMax()) / 2 / dbu) - margin)
        area[unit, min(row, rows - 1), min(column, columns - 1)] += box.getDX() * box.getDY() / dbu ** 2
    reach = 2
    smooth = numpy.zeros_like(area)
    padded = numpy.pad(area, ((0, 0), (reach, reach), (reach, reach)))
    for dy in range(2 * reach + 1):
        for dx in range(2 * reach + 1):
            smooth += padded[:, dy:dy + rows, dx:dx + columns]
    density = smooth.sum(axis=0) / ((2 * reach + 1) / scale) ** 2
    dominant = smooth.argmax(axis=0)
    colours = numpy.array([hex_rgb(colour) for _, colour, _ in UNITS])
    strength = numpy.clip(density / 0.6, 0.0, 1.0)[:, :, None]
    pixels = 255 * (1 - strength) + colours[dominant] * strength
    canvas.raster(pixels, margin, margin)

    # tile channels and the middle band
    macros = macros_of(block)
    data_boxes = [inst.getBBox() for inst, role, _ in macros if role == "data"]
    core = block.getCoreArea()
    centre = (core.yMin() + core.yMax()) / 2
    band_bottom = max(box.yMax() for box in data_boxes if box.yMax() < centre) / dbu
    band_top = min(box.yMin() for box in data_boxes if box.yMin() > centre) / dbu
    for y in (band_bottom, band_top):
        canvas.line(canvas.x(core.xMin() / dbu), canvas.y(y), canvas.x(core.xMax() / dbu), canvas.y(y),
                    stroke="#303030", width=0.8, dash="4 3")
    canvas.text(canvas.x(core.xMax() / dbu) - 4, canvas.y(band_top) + 12, "middle band", size=10,
                anchor="end", halo="white")
    tiles = collections.defaultdict(dict)
    for inst, role, index in macros:
        if index:
            tiles[index][role] = inst.getBBox()
    for index, tile in sorted(tiles.items()):
        data, bch = tile["data"], tile["BCH"]
        if data.xMax() < bch.xMin():
            left, right = data.xMax(), bch.xMin()
        else:
            left, right = bch.xMax(), data.xMin()
        x = canvas.x((left + right) / 2 / dbu)
        y = canvas.y((data.yMin() + data.yMax()) / 2 / dbu)
        canvas.text(x + 4, y, "channel", size=9, rotate=-90, halo="white")

    draw_macros(canvas, macros, "#e6e6e6", labels=True)
    draw_outline(canvas, block)

    # pins as ticks outside the die, and the interface of each edge
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                x0, y0, x1, y1 = canvas.box(pin_box)
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                if pin_box.xMin() <= die.xMin():
                    canvas.line(cx - 4, cy, cx, cy, stroke="#303030", width=0.6)
                elif pin_box.xMax() >= die.xMax():
                    canvas.line(cx, cy, cx + 4, cy, stroke="#303030", width=0.6)
                elif pin_box.yMin() <= die.yMin():
                    canvas.line(cx, cy, cx, cy + 4, stroke="#303030", width=0.6)
                else:
                    canvas.line(cx, cy - 4, cx, cy, stroke="#303030", width=0.6)
    middle = canvas.y((band_bottom + band_top) / 2)
    canvas.text(margin - 7, middle, "request", size=10, rotate=-90)
    canvas.text(canvas.x(canvas.die[2]) + 14, middle, "response", size=10, rotate=-90)
    canvas.text(canvas.width / 2, canvas.y(canvas.die[1]) + 15, "ring and test", size=10)

    entries = [(words, colour, None) for words, colour, _ in UNITS]
    entries.append(("SRAM macro", "#e6e6e6", "#202020"))
    legend(canvas, entries, canvas.y(canvas.die[1]) + 26, 3)
    canvas.render(args.png_file)


def bumps(config_file, net):
    """Bumps of one net as (x, y, feed points), from the sign-off configuration's power sources."""
    sources = None
    configs = [config_file]
    while configs and not sources:
        with open(configs.pop(), "rb") as stream:
            config = tomllib.load(stream)
        sources = config.get("power", {}).get("sources", {}).get(net)
        includes = config.get("include", [])
        configs.extend([includes] if isinstance(includes, str) else includes)
    if not sources:
        raise SystemExit(f"error: {config_file} has no power sources for {net}")
    groups = []
    for _, x, y in sorted(sources, key=lambda source: (source[1], source[2])):
        if groups and groups[-1][0][0] == x and y - groups[-1][-1][1] <= 8.0:
            groups[-1].append((x, y))
        else:
            groups.append([(x, y)])
    return [(group[0][0], sum(y for _, y in group) / len(group), group) for group in groups]


def draw_bumps(canvas, config_file, net, radius):
    for x, y, points in bumps(config_file, net):
        canvas.circle(canvas.x(x), canvas.y(y), radius * canvas.scale, stroke="white", width=3.5)
        canvas.circle(canvas.x(x), canvas.y(y), radius * canvas.scale, stroke="black", width=1.5)
        for px, py in points:
            canvas.circle(canvas.x(px), canvas.y(py), 1.2, fill="black", stroke="none")


def grid(args):
    block = read_layout(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()
    margin = 16
    die = block.getDieArea()
    scale = (args.width - 3 * margin) / (2 * (die.xMax() - die.xMin()) / dbu)
    canvas = Canvas(block, args.width, scale, margin, 26, 70, args.scratch)
    macros = macros_of(block)
    panel_width = (die.xMax() - die.xMin()) / dbu * scale

    for panel, net_name in enumerate(("VDD", "VSS")):
        canvas.left = margin + panel * (panel_width + margin)
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"error: no net {net_name} in {args.def_file}")
        canvas.text(canvas.left + panel_width / 2, 18, net_name, size=12, weight="bold")

        # straps by layer, lowest first, without the rails and the router's patches
        shapes = collections.defaultdict(list)
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in args.layers:
                    shapes[layer].append(wire)
        for layer in args.layers:
            for wire in shapes[layer]:
                x0, y0, x1, y1 = canvas.box(wire)
                # a strap narrower than a pixel is widened to one, or it vanishes
                if x1 - x0 < 1.0:
                    x0, x1 = (x0 + x1) / 2 - 0.5, (x0 + x1) / 2 + 0.5
                if y1 - y0 < 1.0:
                    y0, y1 = (y0 + y1) / 2 - 0.5, (y0 + y1) / 2 + 0.5
                canvas.rectangle(x0, y0, x1, y1, fill=LAYER_COLOURS[layer])
        for inst, _, _ in macros:
            x0, y0, x1, y1 = canvas.box(inst.getBBox())
            canvas.rectangle(x0, y0, x1, y1, fill="'rgba(40,40,40,0.3)'", stroke="black", width=1.5)
        draw_outline(canvas, block)
        draw_bumps(canvas, args.config, net_name, args.bump_radius)

    canvas.left = margin
    entries = [(f"{layer} straps", LAYER_COLOURS[layer], None) for layer in args.layers]
    entries.append(("SRAM macro", "#bdbdbd", "black"))
    entries.append(("bump and its feed points", "white", "black"))
    bottom = legend(canvas, entries, canvas.y(canvas.die[1]) + 14, 4)
    canvas.text(margin, bottom + 10, "The M1 and M2 rails on every row are not drawn.", size=10, anchor="start")
    canvas.render(args.png_file)


def read_voltages(path):
    """Supply pin of every instance, as names, positions in um and voltages in V."""
    names, values = [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [field.strip().lower() for field in next(rows, [])]
        wanted = ["instance", "x location", "y location", "voltage"]
        if not set(wanted) <= set(header):
            raise SystemExit(f"error: {path} lacks one of the columns {wanted}")
        name_column, *value_columns = [header.index(field) for field in wanted]
        for row in rows:
            names.append(row[name_column].replace("\\", ""))
            values.append([float(row[column]) for column in value_columns])
    if not values:
        raise SystemExit(f"error: {path} holds no nodes")
    values = numpy.array(values)
    return names, values[:, 0], values[:, 1], values[:, 2]


def ramp(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0) * (len(DROP_RAMP) - 1)
    lower = numpy.minimum(fraction.astype(int), len(DROP_RAMP) - 2)
    weight = (fraction - lower)[..., None]
    colours = numpy.array(DROP_RAMP)
    return 255 * ((1 - weight) * colours[lower] + weight * colours[lower + 1])


def worst_points(x, y, drop, count, spacing):
    chosen = []
    for node in numpy.argsort(drop)[::-1]:
        if all((x[node] - x[other]) ** 2 + (y[node] - y[other]) ** 2 >= spacing ** 2 for other in chosen):
            chosen.append(node)
            if len(chosen) == count:
                break
    return chosen


def ir_map(args):
    block = read_layout(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()
    names, x, y, volts = read_voltages(os.path.join(args.signoff_dir, "ir", f"{args.net}.voltage.csv"))
    with open(args.limits, "rb") as stream:
        limit_pct = tomllib.load(stream)["limits"]["ir_drop_pct"]
    net = block.findNet(args.net)
    if net is None:
        raise SystemExit(f"error: no net {args.net} in {args.def_file}")
    ground = net.getSigType() == "GROUND"
    drop = 1000 * (volts if ground else args.supply - volts)
    full_scale = limit_pct / 100 * args.supply * 1000
    with open(os.path.join(args.signoff_dir, "report.json")) as stream:
        report = json.load(stream)
    power_mw = report["figures"]["power_mw"]

    # the voltages belong to the layout that the run read, and no other
    with open(args.config, "rb") as stream:
        layout_file = tomllib.load(stream)["files"]["def"]
    with open(args.def_file, "rb") as stream:
        digest = hashlib.file_digest(stream, "sha256").hexdigest()
    if report["inputs"].get(layout_file) != digest:
        raise SystemExit(f"error: {args.def_file} is not the {layout_file} that the sign-off run in "
                         f"{args.signoff_dir} read")

    margin = 16
    die = block.getDieArea()
    scale = (args.width - margin - 120) / ((die.xMax() - die.xMin()) / dbu)
    canvas = Canvas(block, args.width, scale, margin, 30, 80, args.scratch)
    columns = round((canvas.die[2] - canvas.die[0]) * scale)
    rows = round((canvas.die[3] - canvas.die[1]) * scale)

    # worst drop of the cells in each pixel
    column = numpy.clip((canvas.x(x) - margin).astype(int), 0, columns - 1)
    row = numpy.clip((canvas.y(y) - canvas.top).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, drop)
    worst = flat.reshape(rows, columns)

    # an SRAM has one node, so it is filled with the drop at its supply pin instead
    macros = macros_of(block)
    node_of = {name: number for number, name in enumerate(names)}
    macro_areas = []
    for inst, _, _ in macros:
        x0, y0, x1, y1 = (round(value) for value in canvas.box(inst.getBBox()))
        area = (slice(y0 - canvas.top, y1 - canvas.top), slice(x0 - margin, x1 - margin))
        worst[area] = numpy.nan
        node = node_of.get(plain_name(inst))
        if node is None:
            raise SystemExit(f"error: no voltage for {plain_name(inst)}")
        macro_areas.append((area, drop[node]))

    # pixels without a cell, in the halos and outside the rows, take the worst of their neighbours
    for _ in range(max(rows, columns)):
        empty = numpy.isneginf(worst)
        if not empty.any():
            break
        padded = numpy.pad(numpy.where(numpy.isnan(worst), -numpy.inf, worst), 1, constant_values=-numpy.inf)
        grown = numpy.max([padded[dy:dy + rows, dx:dx + columns] for dy in range(3) for dx in range(3)], axis=0)
        worst = numpy.where(empty, grown, worst)
    for area, value in macro_areas:
        worst[area] = value
    pixels = ramp(worst / full_scale)
    x0, y0, x1, y1 = (round(value) for value in canvas.box(block.getCoreArea()))
    inside = numpy.zeros((rows, columns), dtype=bool)
    inside[y0 - canvas.top:y1 - canvas.top, x0 - margin:x1 - margin] = True
    pixels[~inside] = 255
    canvas.raster(pixels, margin, canvas.top)
    for inst, _, _ in macros:
        x0, y0, x1, y1 = canvas.box(inst.getBBox())
        canvas.rectangle(x0, y0, x1, y1, stroke="#303030", width=1.0)
    draw_outline(canvas, block)
    draw_bumps(canvas, args.config, args.net, args.bump_radius)

    # the worst points, numbered, at least 20 um apart
    notes = []
    for number, node in enumerate(worst_points(x, y, drop, 3, 20.0), start=1):
        px, py = canvas.x(x[node]), canvas.y(y[node])
        canvas.circle(px, py, 5, fill="white", stroke="black", width=1.2)
        canvas.text(px, py + 3.5, str(number), size=8, weight="bold")
        notes.append(f"{number}: {drop[node]:.1f} mV ({drop[node] / args.supply / 10:.2f}%) at "
                     f"({x[node]:.1f}, {y[node]:.1f}) um, {names[node]}")
    highest = drop.max()
    canvas.text(margin, 20, f"{args.net} drop at {power_mw:.1f} mW, worst {highest:.1f} mV "
                f"({highest / args.supply / 10:.2f}% of {args.supply:g} V)", size=12, weight="bold", anchor="start")
    for number, note in enumerate(notes):
        canvas.text(margin, canvas.y(canvas.die[1]) + 18 + 14 * number, note, size=10, anchor="start")
    canvas.text(margin, canvas.y(canvas.die[1]) + 18 + 14 * len(notes),
                "Circles are the bumps of the net, dots their feed points. An SRAM shows the drop at its pin.",
                size=10, anchor="start")

    # colour scale up to the limit
    bar_left = canvas.x(canvas.die[2]) + 14
    bar_top = canvas.top
    bar_height = rows
    steps = numpy.linspace(1.0, 0.0, bar_height)[:, None].repeat(14, axis=1)
    canvas.raster(ramp(steps), bar_left, bar_top)
    canvas.rectangle(bar_left, bar_top, bar_left + 14, bar_top + bar_height, stroke="black", width=0.8)
    for tick in range(5):
        value = full_scale * tick / 4
        tick_y = bar_top + bar_height * (1 - tick / 4)
        canvas.line(bar_left + 14, tick_y, bar_left + 18, tick_y, width=0.8)
        canvas.text(bar_left + 21, tick_y + 4, f"{value:.1f} mV", size=10, anchor="start")
        canvas.text(bar_left + 21, tick_y + 16, f"{value / args.supply / 10:.1f}%" + (" limit" if tick == 4 else ""),
                    size=9, colour="#505050", anchor="start")
    canvas.text(bar_left + 7, bar_top - 8, "drop", size=10)
    print(f"{args.net}: worst drop {highest:.2f} mV over {len(drop)} nodes, scale up to {full_scale:.2f} mV")
    canvas.render(args.png_file)


def main():
    parser = argparse.ArgumentParser(description="Pictures of the routed bank: floorplan, supply grid and IR drop.")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--width", type=int, default=480, help="picture width in pixels")
    modes = parser.add_subparsers(dest="mode", required=True)
    mode = modes.add_parser("floorplan")
    mode.add_argument("def_file")
    mode.add_argument("png_file")
    mode = modes.add_parser("grid")
    mode.add_argument("--config", required=True, help="sign-off configuration with the power sources")
    mode.add_argument("--layers", nargs="+", default=["M5", "M6", "M7", "M8", "M9"])
    mode.add_argument("--bump-radius", type=float, default=8.0, help="um, half the pad")
    mode.add_argument("def_file")
    mode.add_argument("png_file")
    mode = modes.add_parser("ir")
    mode.add_argument("--config", required=True, help="sign-off configuration with the power sources")
    mode.add_argument("--limits", default="signoff/llc_bank.limits.toml", help="limits with ir_drop_pct")
    mode.add_argument("--signoff-dir", required=True, help="folder of a sign-off run, with ir/NET.voltage.csv")
    mode.add_argument("--net", required=True)
    mode.add_argument("--supply", type=float, default=0.7, help="V at the typical corner")
    mode.add_argument("--bump-radius", type=float, default=8.0, help="um, half the pad")
    mode.add_argument("def_file")
    mode.add_argument("png_file")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as scratch:
        args.scratch = scratch
        {"floorplan": floorplan, "grid": grid, "ir": ir_map}[args.mode](args)


main()
