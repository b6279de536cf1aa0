import re
import sys

source, target, nets = sys.argv[1:4]
with open(nets) as file:
    eco_nets = {line.strip() for line in file if line.strip()}
text = open(source, encoding="latin-1").read()

# one net outside the list with an M3 wire moved over by one track, as if the router had moved it
nets_start = text.index("\nNETS ")
rerouted = None
for match in re.finditer(r"^    - (\S+) .*?;\n", text[nets_start:], re.M | re.S):
    if match.group(1) in eco_nets:
        continue
    wire = re.search(r"^      NEW M3 \( (\d+) (\d+) \) \( \* (\d+) \)$", match.group(0), re.M)
    if wire:
        rerouted = match.group(1)
        start = nets_start + match.start() + wire.start()
        moved = f"      NEW M3 ( {int(wire.group(1)) + 36} {wire.group(2)} ) ( * {wire.group(3)} )"
        text = text[:start] + moved + text[start + len(wire.group(0)):]
        break
if rerouted is None:
    sys.exit("no net outside the list has a plain M3 wire")

# one standard cell moved by a site
cell = re.search(r"^    - (\S+) (\S+) \+ PLACED \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
if cell is None:
    sys.exit("no placed cell found")
moved = f"    - {cell.group(1)} {cell.group(2)} + PLACED ( {int(cell.group(3)) + 54} {cell.group(4)} ) {cell.group(5)} ;"
text = text[:cell.start()] + moved + text[cell.end():]

open(target, "w", encoding="latin-1").write(text)
print(f"damaged: net {rerouted} rerouted, cell {cell.group(1)} moved")
