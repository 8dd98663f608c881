# Runs one stage of the compact derivative (flow/compact/stage.tcl, STAGE from COMPACT_STAGE) for
# oder_btq_compact_lp, with these substitutions:
#  - the level's settings (flow/lp/settings.tcl) are applied once flow/open.tcl, which reads A0's and
#    the derivative's, has ended (a source inside the derivative's own trace is not traced again);
#  - the floorplan gets the derivative's die and core instead of an outline sized from the level's
#    cells.
# Where the level adds a step to a stage, flow/lp/STAGE_open.tcl runs once the stage script has opened
# its database, and flow/lp/STAGE_after.tcl once the derivative's stage has ended.
set lp_stage $::env(COMPACT_STAGE)
set lp_dir [file dirname [info script]]
set lp_substitutions [dict create settings 0 outline 0]

proc lp_after_source {command code result op} {
  if {[lindex $command end] ne "flow/open.tcl"} return
  uplevel #0 [list source $::lp_dir/settings.tcl]
  dict incr ::lp_substitutions settings
  if {[file exists $::lp_dir/${::lp_stage}_open.tcl]} {
    puts "lp: $::lp_dir/${::lp_stage}_open.tcl after flow/open.tcl"
    uplevel #0 [list source $::lp_dir/${::lp_stage}_open.tcl]
  }
}
trace add execution source leave lp_after_source

rename initialize_floorplan lp_a0_initialize_floorplan
proc initialize_floorplan {args} {
  set site [dict get $args -site]
  dict incr ::lp_substitutions outline
  puts "lp: the derivative's die $::lp_die_area and core $::lp_core_area um, in place of [dict get $args -die_area] and [dict get $args -core_area]"
  uplevel 1 [list lp_a0_initialize_floorplan -site $site -die_area $::lp_die_area -core_area $::lp_core_area]
}

source flow/compact/stage.tcl
if {[file exists $lp_dir/${lp_stage}_after.tcl]} {
  puts "lp: $lp_dir/${lp_stage}_after.tcl after flow/compact/stage.tcl"
  source $lp_dir/${lp_stage}_after.tcl
}

if {[dict get $lp_substitutions settings] == 0} {
  error "lp: stage $lp_stage ran without the level's settings"
}
puts "lp: stage $lp_stage ran with substitutions $lp_substitutions"
