# Runs one stage script of A0 (flow/STAGE.tcl, STAGE from COMPACT_STAGE) for the compact derivative,
# with two substitutions:
#  - the derivative's settings (flow/compact/settings.tcl) are applied right after flow/settings.tcl;
#  - B0's layout constraints (constraints/flow_b0.sdc: 10 ps hold uncertainty, 120 ps data
#    transition) are read where A0's are.
# The floorplan sizes the outline from the derivative's own netlist and target utilization, as A0's
# does. Where the derivative adds a step to a stage, flow/compact/STAGE_after.tcl runs in the same
# session once A0's script has ended, and flow/compact/STAGE_open.tcl once the script has opened its
# database. A stage that opens the settings without the substitution, or
# reads a constraint file other than A0's layout constraints, stops with an error.
set compact_stage $::env(COMPACT_STAGE)
set compact_dir [file dirname [info script]]
if {![file exists flow/$compact_stage.tcl]} {
  error "compact: no stage script flow/$compact_stage.tcl"
}
set compact_substitutions [dict create settings 0 sdc 0]

proc compact_after_source {command code result op} {
  set file [lindex $command end]
  if {$file eq "flow/open.tcl" && [file exists $::compact_dir/${::compact_stage}_open.tcl]} {
    puts "compact: $::compact_dir/${::compact_stage}_open.tcl after flow/open.tcl"
    uplevel #0 [list source $::compact_dir/${::compact_stage}_open.tcl]
  }
  if {$file ne "flow/settings.tcl"} return
  uplevel #0 [list source $::compact_dir/settings.tcl]
  dict incr ::compact_substitutions settings
}
trace add execution source leave compact_after_source

rename read_sdc compact_a0_read_sdc
proc read_sdc {args} {
  set file [lindex $args end]
  if {$file ne "constraints/flow.sdc"} {
    error "compact: a stage reads $file, which has no counterpart in the derivative"
  }
  dict incr ::compact_substitutions sdc
  puts "compact: constraints/flow_b0.sdc in place of $file"
  uplevel 1 [list compact_a0_read_sdc {*}[lrange $args 0 end-1] constraints/flow_b0.sdc]
}

source flow/$compact_stage.tcl
if {[file exists $compact_dir/${compact_stage}_after.tcl]} {
  puts "compact: $compact_dir/${compact_stage}_after.tcl after flow/$compact_stage.tcl"
  source $compact_dir/${compact_stage}_after.tcl
}

if {[dict get $compact_substitutions settings] == 0} {
  error "compact: flow/$compact_stage.tcl read flow/settings.tcl without the derivative's settings"
}
puts "compact: stage $compact_stage ran with substitutions $compact_substitutions"
