include = "signoff/llc_bank.common.toml"
design = "design.json"

[files]
synth = "build/synth/llc_bank.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
