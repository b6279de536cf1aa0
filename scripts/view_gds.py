import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Give the layout's empty SRAM cells the kit's abstract of each SRAM.")
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the SRAM LEFs")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds_in)

# pins, labels and outline of each SRAM, read from its LEF with the layer map that the GDS merge uses
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
abstracts = db.Layout()
for path in args.lef[1:]:
    options.lefdef_config.lef_files = [args.lef[0]]
    abstracts.read(path, options)
sources = {cell.name: cell for cell in abstracts.each_cell()}

filled = []
for cell in layout.each_cell():
    if cell.name in sources and cell.is_empty():
        cell.copy_tree(sources[cell.name])
        filled.append(cell.name)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in filled]
if empty or not filled:
    sys.exit(f"cells left empty: {', '.join(sorted(empty)) or 'none'}; SRAM cells filled: {len(filled)}")

layout.write(args.gds_out)
print(f"gds: {args.gds_out}, SRAM abstracts in {', '.join(sorted(filled))}")
