include = "signoff/llc_bank.common.toml"
design = "eco/design.json"

# release 1.1: the register change of eco/ made in metal on the routed base
[files]
synth = "build/release_1_1/synth/llc_bank.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
# the touched nets are routed again on M2 and M3, and their old wires, some up to M5, go; the layers from
# V5 up stay as in the base, the supply straps on M8 and M9 among them
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells of the base joined to the logic, with new wires on M2 and M3"
