import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--cells", action="append", required=True, help="GDS files with the cell layouts")
parser.add_argument("--empty", default="^$", help="pattern of masters that have no layout, such as the SRAMs")
args = parser.parse_args()

# the technology's LEF paths count from the DEF's folder, so every LEF is named here instead
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

masters = set()
for path in args.lef[1:]:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

library = db.Layout()
for path in args.cells:
    library.read(path)
layouts = {cell.name: cell for cell in library.each_cell()}

# each master's LEF view gives way to its layout, while vias keep the shapes that the DEF gave them
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in masters:
        continue
    cell.clear()
    if cell.name in layouts:
        cell.copy_tree(layouts[cell.name])
    elif not re.search(args.empty, cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {', '.join(sorted(missing))}")

# the port shapes become metal too, so that every label lies on the wire that reaches it
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

layout.write(args.gds_file)
print(f"gds: {args.gds_file}, {len(masters & {cell.name for cell in layout.each_cell()})} masters, top {top.name}")
