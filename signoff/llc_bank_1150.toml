include = ["signoff/llc_bank_1150.limits.toml", "signoff/llc_bank.common.toml"]
design = "design_1150.json"

[[mode]]
name = "func"
sdc = ["constraints/func_1150.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/llc_bank.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
