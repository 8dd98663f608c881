# 1.0 GHz grade: the settings that differ from A0's. flow/grade_1g/stage.tcl applies them right after
# flow/settings.tcl, so everything not named here is A0's.

# The released outline, in um: the A0 die and core, which the grade keeps so that the core's floorplan
# takes it unchanged. With the same outline and settings the macros and pins land where A0's stand.
set grade_die_area {0 0 136.242 272.43}
set grade_core_area {1.08 2.16 135.162 270.27}

# Threshold flavours that synthesis may choose from
set grade_synth_flavours {RVT LVT}

# Figures of synthesis's layout estimate that the grade changes (none)
set grade_synth_figures {}

# Setup repair after global routing: the moves that change no placement, and the slack to aim for
set grade_route_setup_moves {vt_swap size}
set grade_route_setup_margin 20

# Transition repair after global routing keeps this percentage below the limit
set grade_route_slew_margin 10

# SRAM clock buffers on one net of the tree at most
set clock_sram_tap_buffers 2

# Four threads a stage, so that two runs of the grade go side by side and repeat exactly
set threads 4
