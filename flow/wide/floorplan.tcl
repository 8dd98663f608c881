# Floorplan of the wide outline: die, rows, tracks, macros and pins
set corners {SS}
source flow/open.tcl

read_verilog $flow_dir/synth/synth.v
link_design oder_btq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/floorplan_procs.tcl

# Die and core. The next base's runner hands initialize_floorplan its own die and core, so the
# level gives its outline through those two names.
set lp_die_area $wide_die_area
set lp_core_area $wide_core_area
initialize_floorplan -site $site -die_area $wide_die_area -core_area $wide_core_area
source $platform/openRoad/make_tracks.tcl

source flow/wide/macros.tcl

macro_keep_outs $macro_halo_x $macro_halo_y $min_row_width
set core [$block getCoreArea]

source flow/wide/pins.tcl

# Starting utilization by A0's count
lassign [scan_cell_area] cell_area macro_area
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
puts [format "wide: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The derivative's floorplan step (kept nets) ends the stage and writes the database
source flow/compact/floorplan_after.tcl
