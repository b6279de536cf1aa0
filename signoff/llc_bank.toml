include = ["signoff/llc_bank.limits.toml", "signoff/llc_bank.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/llc_bank.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
