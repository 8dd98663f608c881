include = ["signoff/oder_btq_compact_lp.limits.toml", "signoff/oder_btq.function.toml"]
# E1's function with gated SRAM clocks: E1's patched sources with eco/lp_rtl.patch on top, copied to
# build/lp_src by make lp-sources
design = "designs/oder_btq_compact_lp.json"

# The level's synthesis, laid out from the netlist in the derivative's die in its own folder. A copy
# of a layout can be judged with -D layout=FOLDER while the flow goes on in its folder.
[vars]
layout = "build/flow_lp"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# B0's constraints, as for the derivative, since the level adds no port
[[mode]]
name = "func"
sdc = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b0.sdc"]

# Supply feed points on the M9 straps, as at A0: the core's grid above the block crosses every strap
# and feeds it every 50 um along its length. The grid draws A0's straps from the core's edge at the
# same offsets, so the narrower die has eleven straps of each rail (VDD at 5.68 um and VSS at 3.08 um
# from the west edge, every 10.8 um), and the shorter one five feed points on each.
[power]
sources.VDD = [
  ["M9", 5.68, 11.0], ["M9", 5.68, 61.0], ["M9", 5.68, 111.0], ["M9", 5.68, 161.0], ["M9", 5.68, 211.0],
  ["M9", 16.48, 11.0], ["M9", 16.48, 61.0], ["M9", 16.48, 111.0], ["M9", 16.48, 161.0], ["M9", 16.48, 211.0],
  ["M9", 27.28, 11.0], ["M9", 27.28, 61.0], ["M9", 27.28, 111.0], ["M9", 27.28, 161.0], ["M9", 27.28, 211.0],
  ["M9", 38.08, 11.0], ["M9", 38.08, 61.0], ["M9", 38.08, 111.0], ["M9", 38.08, 161.0], ["M9", 38.08, 211.0],
  ["M9", 48.88, 11.0], ["M9", 48.88, 61.0], ["M9", 48.88, 111.0], ["M9", 48.88, 161.0], ["M9", 48.88, 211.0],
  ["M9", 59.68, 11.0], ["M9", 59.68, 61.0], ["M9", 59.68, 111.0], ["M9", 59.68, 161.0], ["M9", 59.68, 211.0],
  ["M9", 70.48, 11.0], ["M9", 70.48, 61.0], ["M9", 70.48, 111.0], ["M9", 70.48, 161.0], ["M9", 70.48, 211.0],
  ["M9", 81.28, 11.0], ["M9", 81.28, 61.0], ["M9", 81.28, 111.0], ["M9", 81.28, 161.0], ["M9", 81.28, 211.0],
  ["M9", 92.08, 11.0], ["M9", 92.08, 61.0], ["M9", 92.08, 111.0], ["M9", 92.08, 161.0], ["M9", 92.08, 211.0],
  ["M9", 102.88, 11.0], ["M9", 102.88, 61.0], ["M9", 102.88, 111.0], ["M9", 102.88, 161.0], ["M9", 102.88, 211.0],
  ["M9", 113.68, 11.0], ["M9", 113.68, 61.0], ["M9", 113.68, 111.0], ["M9", 113.68, 161.0], ["M9", 113.68, 211.0],
]
sources.VSS = [
  ["M9", 3.08, 11.0], ["M9", 3.08, 61.0], ["M9", 3.08, 111.0], ["M9", 3.08, 161.0], ["M9", 3.08, 211.0],
  ["M9", 13.88, 11.0], ["M9", 13.88, 61.0], ["M9", 13.88, 111.0], ["M9", 13.88, 161.0], ["M9", 13.88, 211.0],
  ["M9", 24.68, 11.0], ["M9", 24.68, 61.0], ["M9", 24.68, 111.0], ["M9", 24.68, 161.0], ["M9", 24.68, 211.0],
  ["M9", 35.48, 11.0], ["M9", 35.48, 61.0], ["M9", 35.48, 111.0], ["M9", 35.48, 161.0], ["M9", 35.48, 211.0],
  ["M9", 46.28, 11.0], ["M9", 46.28, 61.0], ["M9", 46.28, 111.0], ["M9", 46.28, 161.0], ["M9", 46.28, 211.0],
  ["M9", 57.08, 11.0], ["M9", 57.08, 61.0], ["M9", 57.08, 111.0], ["M9", 57.08, 161.0], ["M9", 57.08, 211.0],
  ["M9", 67.88, 11.0], ["M9", 67.88, 61.0], ["M9", 67.88, 111.0], ["M9", 67.88, 161.0], ["M9", 67.88, 211.0],
  ["M9", 78.68, 11.0], ["M9", 78.68, 61.0], ["M9", 78.68, 111.0], ["M9", 78.68, 161.0], ["M9", 78.68, 211.0],
  ["M9", 89.48, 11.0], ["M9", 89.48, 61.0], ["M9", 89.48, 111.0], ["M9", 89.48, 161.0], ["M9", 89.48, 211.0],
  ["M9", 100.28, 11.0], ["M9", 100.28, 61.0], ["M9", 100.28, 111.0], ["M9", 100.28, 161.0], ["M9", 100.28, 211.0],
  ["M9", 111.08, 11.0], ["M9", 111.08, 61.0], ["M9", 111.08, 111.0], ["M9", 111.08, 161.0], ["M9", 111.08, 211.0],
]
