# Wide derivative: the outline and arrangement that differ from the next base's.
# flow/wide/stage.tcl reads this file before the next base's runner starts, so its names are the
# level's own and nothing of A0's, the derivative's or the next base's settings is changed here.

# Steps of this outline, by the stage they replace
set wide_steps [dict create floorplan flow/wide/floorplan.tcl]

# Outline
#
# Twice as wide as tall at the derivative's area: 4426 sites by 438 rows inside 1.08 um margins on
# every side, die 241.164 x 120.42 um (29,041 um2, width over height 2.003).
set wide_die_area {0 0 241.164 120.42}
set wide_core_area {1.08 1.08 240.084 119.34}

# Macro field
#
# Four tiles in the south row and three in the north row above the second to fourth, so that each
# lane channel runs straight through both rows. The lane channel is the derivative's. The queue
# column stands west of the north row with its channel 42 steps of 0.432 um (the least common
# multiple of the M3, M5 and site pitches) wider than the derivative's 24.16 um, which keeps its
# east words on the track phase that routed clean. The base tile stands on the eastern column.
set wide_lane_channel 25.704
set wide_queue_channel 42.304
set wide_phase_step 0.432
set wide_south_tiles 4

# Pins
#
# Long edges on M5 and M7, the west edge on M4 and M6 (M6 alone beside a macro flush with it)
set wide_pin_layers_long {M5 M7}
set wide_pin_layers_west {M4 M6}
# Below the queue column the 355 md_ and rdr_ pins and the first table's 73 share 59.2 um, so the
# south edge takes 0.096 um, 0.192 um between pins of one layer.
set wide_pin_pitch_south 0.096
set wide_pin_pitch_north 0.5
set wide_pin_pitch_west 0.5
