# Floorplan of the wide outline: die, rows, tracks, macros and pins
set corners {SS}
source flow/open.tcl

read_verilog $flow_dir/synth/synth.v
link_design oder_btq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die and core. The next base's runner hands initialize_floorplan its own die and core, so the
# level gives its outline through those two names.
set lp_die_area $wide_die_area
set lp_core_area $wide_core_area
initialize_floorplan -site $site -die_area $wide_die_area -core_area $wide_core_area
source $platform/openRoad/make_tracks.tcl

source flow/wide/macros.tcl

# Keep-outs around the macros, as at A0
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([$box xMin] - $macro_halo_x * $dbu, [$core xMin]) / double($dbu)}] \
    [expr {max([$box yMin] - $macro_halo_y * $dbu, [$core yMin]) / double($dbu)}] \
    [expr {min([$box xMax] + $macro_halo_x * $dbu, [$core xMax]) / double($dbu)}] \
    [expr {min([$box yMax] + $macro_halo_y * $dbu, [$core yMax]) / double($dbu)}]]
}

source flow/wide/pins.tcl

# Starting utilization by A0's count, flops at scan-flop area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
puts [format "wide: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The derivative's floorplan step (kept nets) ends the stage and writes the database
source flow/compact/floorplan_after.tcl
