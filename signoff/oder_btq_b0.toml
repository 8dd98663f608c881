include = ["signoff/oder_btq_b0.limits.toml", "signoff/oder_btq.common.toml"]
design = "design.json"

# B0 changes no RTL, so the A0 synthesis netlist stays the one that equivalence compares with
[files]
synth = "build/flow/synth/synth.v"
def = "build/flow_b0/final.def"
gds = "build/flow_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b0.sdc"]

# The ECO sizes and buffers data logic only. Registers, clock tree, macros, ports and outline stay as
# A0 left them.
[frozen]
start = "build/flow/final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# ECO bounds of the specification: at most 3% of the A0 instances added and 2% moved
[[goal]]
figure = "eco_added_share"
value = "cells_added / (placed_cells - cells_added + cells_removed)"
max = 0.03

[[goal]]
figure = "eco_moved_share"
value = "cells_moved / (placed_cells - cells_added + cells_removed)"
max = 0.02
