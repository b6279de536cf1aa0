include = "signoff/llc_bank.common.toml"
design = "design.json"

# release 1.0 RTL with the spare pool in its base layers
[files]
synth = "build/synth/llc_bank.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
