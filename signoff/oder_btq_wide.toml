include = ["signoff/oder_btq_wide.limits.toml", "signoff/oder_btq.function.toml"]
# The next base's function and sources (build/lp_src, made by make lp-sources) in the wide outline
design = "designs/oder_btq_wide.json"

# The next base's synthesis, laid out in the wide outline in its own folder. A copy of a layout can be
# judged with -D layout=FOLDER while the flow goes on in its folder.
[vars]
layout = "build/flow_wide"

[files]
synth = "$layout/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# B0's constraints, as for the next base, since the level adds no port
[[mode]]
name = "func"
sdc = ["constraints/func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b0.sdc"]

# Supply feed points on the M9 straps, which run north-south: the core's grid above the block crosses
# every strap and feeds it every 50 um along its length. The wide die has 22 straps of each rail
# (VDD at 5.68 um and VSS at 3.08 um from the west edge, every 10.8 um), each about 118 um long with
# three feed points.
[power]
sources.VDD = [
  ["M9", 5.68, 11.0], ["M9", 5.68, 61.0], ["M9", 5.68, 111.0],
  ["M9", 16.48, 11.0], ["M9", 16.48, 61.0], ["M9", 16.48, 111.0],
  ["M9", 27.28, 11.0], ["M9", 27.28, 61.0], ["M9", 27.28, 111.0],
  ["M9", 38.08, 11.0], ["M9", 38.08, 61.0], ["M9", 38.08, 111.0],
  ["M9", 48.88, 11.0], ["M9", 48.88, 61.0], ["M9", 48.88, 111.0],
  ["M9", 59.68, 11.0], ["M9", 59.68, 61.0], ["M9", 59.68, 111.0],
  ["M9", 70.48, 11.0], ["M9", 70.48, 61.0], ["M9", 70.48, 111.0],
  ["M9", 81.28, 11.0], ["M9", 81.28, 61.0], ["M9", 81.28, 111.0],
  ["M9", 92.08, 11.0], ["M9", 92.08, 61.0], ["M9", 92.08, 111.0],
  ["M9", 102.88, 11.0], ["M9", 102.88, 61.0], ["M9", 102.88, 111.0],
  ["M9", 113.68, 11.0], ["M9", 113.68, 61.0], ["M9", 113.68, 111.0],
  ["M9", 124.48, 11.0], ["M9", 124.48, 61.0], ["M9", 124.48, 111.0],
  ["M9", 135.28, 11.0], ["M9", 135.28, 61.0], ["M9", 135.28, 111.0],
  ["M9", 146.08, 11.0], ["M9", 146.08, 61.0], ["M9", 146.08, 111.0],
  ["M9", 156.88, 11.0], ["M9", 156.88, 61.0], ["M9", 156.88, 111.0],
  ["M9", 167.68, 11.0], ["M9", 167.68, 61.0], ["M9", 167.68, 111.0],
  ["M9", 178.48, 11.0], ["M9", 178.48, 61.0], ["M9", 178.48, 111.0],
  ["M9", 189.28, 11.0], ["M9", 189.28, 61.0], ["M9", 189.28, 111.0],
  ["M9", 200.08, 11.0], ["M9", 200.08, 61.0], ["M9", 200.08, 111.0],
  ["M9", 210.88, 11.0], ["M9", 210.88, 61.0], ["M9", 210.88, 111.0],
  ["M9", 221.68, 11.0], ["M9", 221.68, 61.0], ["M9", 221.68, 111.0],
  ["M9", 232.48, 11.0], ["M9", 232.48, 61.0], ["M9", 232.48, 111.0],
]
sources.VSS = [
  ["M9", 3.08, 11.0], ["M9", 3.08, 61.0], ["M9", 3.08, 111.0],
  ["M9", 13.88, 11.0], ["M9", 13.88, 61.0], ["M9", 13.88, 111.0],
  ["M9", 24.68, 11.0], ["M9", 24.68, 61.0], ["M9", 24.68, 111.0],
  ["M9", 35.48, 11.0], ["M9", 35.48, 61.0], ["M9", 35.48, 111.0],
  ["M9", 46.28, 11.0], ["M9", 46.28, 61.0], ["M9", 46.28, 111.0],
  ["M9", 57.08, 11.0], ["M9", 57.08, 61.0], ["M9", 57.08, 111.0],
  ["M9", 67.88, 11.0], ["M9", 67.88, 61.0], ["M9", 67.88, 111.0],
  ["M9", 78.68, 11.0], ["M9", 78.68, 61.0], ["M9", 78.68, 111.0],
  ["M9", 89.48, 11.0], ["M9", 89.48, 61.0], ["M9", 89.48, 111.0],
  ["M9", 100.28, 11.0], ["M9", 100.28, 61.0], ["M9", 100.28, 111.0],
  ["M9", 111.08, 11.0], ["M9", 111.08, 61.0], ["M9", 111.08, 111.0],
  ["M9", 121.88, 11.0], ["M9", 121.88, 61.0], ["M9", 121.88, 111.0],
  ["M9", 132.68, 11.0], ["M9", 132.68, 61.0], ["M9", 132.68, 111.0],
  ["M9", 143.48, 11.0], ["M9", 143.48, 61.0], ["M9", 143.48, 111.0],
  ["M9", 154.28, 11.0], ["M9", 154.28, 61.0], ["M9", 154.28, 111.0],
  ["M9", 165.08, 11.0], ["M9", 165.08, 61.0], ["M9", 165.08, 111.0],
  ["M9", 175.88, 11.0], ["M9", 175.88, 61.0], ["M9", 175.88, 111.0],
  ["M9", 186.68, 11.0], ["M9", 186.68, 61.0], ["M9", 186.68, 111.0],
  ["M9", 197.48, 11.0], ["M9", 197.48, 61.0], ["M9", 197.48, 111.0],
  ["M9", 208.28, 11.0], ["M9", 208.28, 61.0], ["M9", 208.28, 111.0],
  ["M9", 219.08, 11.0], ["M9", 219.08, 61.0], ["M9", 219.08, 111.0],
  ["M9", 229.88, 11.0], ["M9", 229.88, 61.0], ["M9", 229.88, 111.0],
]
