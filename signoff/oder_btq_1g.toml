include = ["signoff/oder_btq_1g.limits.toml", "signoff/oder_btq.common.toml"]
# The released RTL and bench, described with the grade's clock, so that the bench and the workload
# power run at 1.0 ns
design = "designs/oder_btq_1g.json"

[files]
synth = "build/flow_1g/synth/synth.v"
def = "build/flow_1g/final.def"
gds = "build/flow_1g/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g.sdc"]
