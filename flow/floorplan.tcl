# Floorplan: outline, rows, tracks, macros and pins
set corners {SS}
source flow/open.tcl

read_verilog $flow_dir/synth/synth.v
link_design oder_btq

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/floorplan_procs.tcl

lassign [scan_cell_area] cell_area macro_area

# Die twice as tall as wide, core at the target utilization, unless the level keeps its released die
set mx $core_margin_x
set my $core_margin_y
set site_width 0.054
set row_height 0.27
if {[llength $released_die]} {
  lassign $released_die die_width die_height
  set core_width [expr {$die_width - 2 * $mx}]
  set core_height [expr {$die_height - 2 * $my}]
} else {
  set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
  set a $aspect_ratio
  set b [expr {2 * $my + 2 * $a * $mx}]
  set c [expr {4 * $mx * $my - $core_area}]
  set die_width [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set core_width [expr {round(($die_width - 2 * $mx) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $mx}]
  set core_height [expr {round(($a * $die_width - 2 * $my) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $my}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_width}] [expr {$my + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl

macro_keep_outs $macro_halo_x $macro_halo_y $min_row_width

source flow/pins.tcl

write_db $flow_dir/floorplan.odb
