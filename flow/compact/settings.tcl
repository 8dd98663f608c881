# Compact derivative: the settings that differ from A0's. flow/compact/stage.tcl applies them right
# after flow/settings.tcl, so everything not named here is A0's.

# Run: four threads a stage, so that two runs go side by side and repeat exactly
set threads 4

# Floorplan
#
# The die was sized for this starting utilization by the level's own count (flops at scan-flop area,
# plus macros, over the core), twice as tall as wide as at A0, and is kept as released.
set target_utilization 0.68
set released_die {120.528 241.11}

# The queue channel is 2.16 um wider than A0's, a whole number of the M3, M5 and site pitches, so that
# the east words keep their place on every track. The read data of the east words leave their pins
# westward and turn back east to the retire unit, and with 22 um the first global route overflowed
# by 3 or 4 tracks on M6 at that pin edge, against 1 with 24.16 um. 24.0 um moved the words off the
# M3 phase and left 265 detailed-routing faults there, and 26.32 um gained nothing more.
set queue_channel 24.16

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

# Spare cells
#
# Clusters about 12 um apart, so that no point of a standard-cell region is more than about 9 um
# from one, with a kind name, a cell (R flavour, sizes that the flow may use) and a count each
set spare_pitch 12.0
set spare_reach 9.0
set spare_clock_clearance 10.0
set spare_cells {inv INVx1 2 buf BUFx2 2 nand NAND2x1 2 nor NOR2x1 2 aoi AOI22x1 1 oai OAI22x1 1 xor XOR2x1 1 flop SDFHx1 1}

# The nets where a metal-only change inserts its gates, or whose value it reads, each kept as one net
# through layout. Repair may size their drivers but may neither buffer them nor fold them into
# their neighbours, as it removed the inverter pair around the APB response's error otherwise.
set spare_kept_nets {u_train.sweep_due u_csr.mapped u_csr.writable u_csr.rsp_error u_csr.read_value[0] u_csr.read_value[28] u_csr.read_value[29]}
