# Parts of the sign-off configuration that the levels on A0's outline share: those of every level,
# and the supply feed points of A0's die
include = ["signoff/oder_btq.function.toml"]

# Supply feed points on the M9 straps, which are the block's supply pins. The core's grid above
# the block carries the bumps at a 50 um pitch and crosses every M9 strap, so each strap is fed
# where that grid meets it, every 50 um along its length (VDD straps at 5.68 um and VSS straps at
# 3.08 um from the west edge, every 10.8 um). A single point for each bump, with the straps
# between bumps fed only through the block's own M8, would leave out that grid and read a larger
# drop.
[power]
sources.VDD = [
  ["M9", 5.68, 11.0], ["M9", 5.68, 61.0], ["M9", 5.68, 111.0], ["M9", 5.68, 161.0], ["M9", 5.68, 211.0], ["M9", 5.68, 261.0],
  ["M9", 16.48, 11.0], ["M9", 16.48, 61.0], ["M9", 16.48, 111.0], ["M9", 16.48, 161.0], ["M9", 16.48, 211.0], ["M9", 16.48, 261.0],
  ["M9", 27.28, 11.0], ["M9", 27.28, 61.0], ["M9", 27.28, 111.0], ["M9", 27.28, 161.0], ["M9", 27.28, 211.0], ["M9", 27.28, 261.0],
  ["M9", 38.08, 11.0], ["M9", 38.08, 61.0], ["M9", 38.08, 111.0], ["M9", 38.08, 161.0], ["M9", 38.08, 211.0], ["M9", 38.08, 261.0],
  ["M9", 48.88, 11.0], ["M9", 48.88, 61.0], ["M9", 48.88, 111.0], ["M9", 48.88, 161.0], ["M9", 48.88, 211.0], ["M9", 48.88, 261.0],
  ["M9", 59.68, 11.0], ["M9", 59.68, 61.0], ["M9", 59.68, 111.0], ["M9", 59.68, 161.0], ["M9", 59.68, 211.0], ["M9", 59.68, 261.0],
  ["M9", 70.48, 11.0], ["M9", 70.48, 61.0], ["M9", 70.48, 111.0], ["M9", 70.48, 161.0], ["M9", 70.48, 211.0], ["M9", 70.48, 261.0],
  ["M9", 81.28, 11.0], ["M9", 81.28, 61.0], ["M9", 81.28, 111.0], ["M9", 81.28, 161.0], ["M9", 81.28, 211.0], ["M9", 81.28, 261.0],
  ["M9", 92.08, 11.0], ["M9", 92.08, 61.0], ["M9", 92.08, 111.0], ["M9", 92.08, 161.0], ["M9", 92.08, 211.0], ["M9", 92.08, 261.0],
  ["M9", 102.88, 11.0], ["M9", 102.88, 61.0], ["M9", 102.88, 111.0], ["M9", 102.88, 161.0], ["M9", 102.88, 211.0], ["M9", 102.88, 261.0],
  ["M9", 113.68, 11.0], ["M9", 113.68, 61.0], ["M9", 113.68, 111.0], ["M9", 113.68, 161.0], ["M9", 113.68, 211.0], ["M9", 113.68, 261.0],
  ["M9", 124.48, 11.0], ["M9", 124.48, 61.0], ["M9", 124.48, 111.0], ["M9", 124.48, 161.0], ["M9", 124.48, 211.0], ["M9", 124.48, 261.0],
]
sources.VSS = [
  ["M9", 3.08, 11.0], ["M9", 3.08, 61.0], ["M9", 3.08, 111.0], ["M9", 3.08, 161.0], ["M9", 3.08, 211.0], ["M9", 3.08, 261.0],
  ["M9", 13.88, 11.0], ["M9", 13.88, 61.0], ["M9", 13.88, 111.0], ["M9", 13.88, 161.0], ["M9", 13.88, 211.0], ["M9", 13.88, 261.0],
  ["M9", 24.68, 11.0], ["M9", 24.68, 61.0], ["M9", 24.68, 111.0], ["M9", 24.68, 161.0], ["M9", 24.68, 211.0], ["M9", 24.68, 261.0],
  ["M9", 35.48, 11.0], ["M9", 35.48, 61.0], ["M9", 35.48, 111.0], ["M9", 35.48, 161.0], ["M9", 35.48, 211.0], ["M9", 35.48, 261.0],
  ["M9", 46.28, 11.0], ["M9", 46.28, 61.0], ["M9", 46.28, 111.0], ["M9", 46.28, 161.0], ["M9", 46.28, 211.0], ["M9", 46.28, 261.0],
  ["M9", 57.08, 11.0], ["M9", 57.08, 61.0], ["M9", 57.08, 111.0], ["M9", 57.08, 161.0], ["M9", 57.08, 211.0], ["M9", 57.08, 261.0],
  ["M9", 67.88, 11.0], ["M9", 67.88, 61.0], ["M9", 67.88, 111.0], ["M9", 67.88, 161.0], ["M9", 67.88, 211.0], ["M9", 67.88, 261.0],
  ["M9", 78.68, 11.0], ["M9", 78.68, 61.0], ["M9", 78.68, 111.0], ["M9", 78.68, 161.0], ["M9", 78.68, 211.0], ["M9", 78.68, 261.0],
  ["M9", 89.48, 11.0], ["M9", 89.48, 61.0], ["M9", 89.48, 111.0], ["M9", 89.48, 161.0], ["M9", 89.48, 211.0], ["M9", 89.48, 261.0],
  ["M9", 100.28, 11.0], ["M9", 100.28, 61.0], ["M9", 100.28, 111.0], ["M9", 100.28, 161.0], ["M9", 100.28, 211.0], ["M9", 100.28, 261.0],
  ["M9", 111.08, 11.0], ["M9", 111.08, 61.0], ["M9", 111.08, 111.0], ["M9", 111.08, 161.0], ["M9", 111.08, 211.0], ["M9", 111.08, 261.0],
  ["M9", 121.88, 11.0], ["M9", 121.88, 61.0], ["M9", 121.88, 111.0], ["M9", 121.88, 161.0], ["M9", 121.88, 211.0], ["M9", 121.88, 261.0],
  ["M9", 132.68, 11.0], ["M9", 132.68, 61.0], ["M9", 132.68, 111.0], ["M9", 132.68, 161.0], ["M9", 132.68, 211.0], ["M9", 132.68, 261.0],
]

