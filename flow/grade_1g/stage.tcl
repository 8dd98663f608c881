# Runs one stage script of A0 (flow/STAGE.tcl, STAGE from GRADE_STAGE) for the 1.0 GHz grade, with
# three substitutions:
#  - the grade's settings (flow/grade_1g/settings.tcl) are applied right after flow/settings.tcl;
#  - the grade's layout constraints (constraints/flow_1g.sdc) are read where A0's are;
#  - the floorplan gets the released outline instead of one sized from the grade's cell area.
# Where the grade adds a step to a stage, flow/grade_1g/STAGE_after.tcl runs in the same session once
# A0's script has ended. A stage that opens the settings without the substitution stops with an error.
set grade_stage $::env(GRADE_STAGE)
set grade_dir [file dirname [info script]]
if {![file exists flow/$grade_stage.tcl]} {
  error "grade: no stage script flow/$grade_stage.tcl"
}
set grade_substitutions [dict create settings 0 sdc 0 outline 0]

proc grade_after_source {command code result op} {
  if {[lindex $command end] ne "flow/settings.tcl"} return
  uplevel #0 [list source $::grade_dir/settings.tcl]
  dict incr ::grade_substitutions settings
}
trace add execution source leave grade_after_source

rename read_sdc grade_a0_read_sdc
proc read_sdc {args} {
  set file [lindex $args end]
  if {$file ne "constraints/flow.sdc"} {
    error "grade: a stage reads $file, which has no grade counterpart"
  }
  dict incr ::grade_substitutions sdc
  puts "grade: constraints/flow_1g.sdc in place of $file"
  uplevel 1 [list grade_a0_read_sdc {*}[lrange $args 0 end-1] constraints/flow_1g.sdc]
}

rename initialize_floorplan grade_a0_initialize_floorplan
proc initialize_floorplan {args} {
  set site [dict get $args -site]
  dict incr ::grade_substitutions outline
  puts "grade: the released outline, die $::grade_die_area and core $::grade_core_area um, in place of [dict get $args -die_area] and [dict get $args -core_area]"
  uplevel 1 [list grade_a0_initialize_floorplan -site $site -die_area $::grade_die_area -core_area $::grade_core_area]
}

source flow/$grade_stage.tcl
if {[file exists $grade_dir/${grade_stage}_after.tcl]} {
  puts "grade: $grade_dir/${grade_stage}_after.tcl after flow/$grade_stage.tcl"
  source $grade_dir/${grade_stage}_after.tcl
}

# Every stage opens the settings; the ones that read constraints or make the outline did so through
# the substitutions above
if {[dict get $grade_substitutions settings] == 0} {
  error "grade: flow/$grade_stage.tcl read flow/settings.tcl without the grade's settings"
}
puts "grade: stage $grade_stage ran with substitutions $grade_substitutions"
