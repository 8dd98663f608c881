# Compact derivative: the settings that differ from A0's. flow/compact/stage.tcl applies them right
# after flow/settings.tcl, so everything not named here is A0's.

# Starting utilization by the floorplan script's own count (flops at scan-flop area, plus macros,
# over the core). The floorplan sizes the die from it, twice as tall as wide as at A0.
set target_utilization 0.68

# Four threads a stage, so that two runs go side by side and repeat exactly
set threads 4

# Clock trees: the SRAM clock buffers are BUFx12, whose input loads the tree half as much as BUFx12f's
# for nearly the same drive. In the shorter field the SRAM hook-up put seven of them on one tree net
# that already spans the west column, and that net's sinks saw 90 ps against the 80 ps clock
# transition limit. BUFx8 cured that but drove the register files' 25 fF clock pins at 78.7 ps.
set clock_sram_cell BUFx12_ASAP7_75t_SL

# Setup repair after global routing: the moves that change no placement, and the slack to aim for
set compact_route_setup_moves {vt_swap size}
set compact_route_setup_margin 40

# Transition repair after global routing keeps this percentage below the limit
set compact_route_slew_margin 10

# Floorplan: the queue channel is 2 um wider than A0's. It is the densest region after hold repair
# (59% of its rows, with the hold buffers of the queue words' inputs), and the only global-route
# overflow of the first layouts stood on M6 at the pin edge of its east words.
set queue_channel 24.16
