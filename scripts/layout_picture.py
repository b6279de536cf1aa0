import argparse

from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Draw a routed DEF to a PNG file.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
parser.add_argument("--resolution", type=float, default=0.25, help="microns a pixel")
args = parser.parse_args()

tech = Tech()
for path in args.lef:
    tech.readLef(path)
design = Design(tech)
design.readDef(args.def_file)
design.evalTclString(f"save_image -resolution {args.resolution} {args.png_file}")
