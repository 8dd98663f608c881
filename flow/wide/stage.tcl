# Runs one stage of oder_btq_wide: the next base's runner (flow/lp/stage.tcl) with the stage script
# that the level's settings name in place of A0's where this outline needs its own step.
source flow/wide/settings.tcl
set wide_stage $::env(COMPACT_STAGE)
if {[dict exists $wide_steps $wide_stage]} {
  set step [dict get $wide_steps $wide_stage]
  set ::env(COMPACT_STAGE) [file rootname [string range $step [string length flow/] end]]
  puts "wide: stage $wide_stage runs $step"
}
source flow/lp/stage.tcl
