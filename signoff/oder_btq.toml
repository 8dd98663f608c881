include = ["signoff/oder_btq.limits.toml", "signoff/oder_btq.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
