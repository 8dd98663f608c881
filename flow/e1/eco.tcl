# E1, the metal-only ECO on the derivative's routed database: the edit bound to spares, then an
# incremental route of the nets whose pins changed, with every cell locked and the fill in place
set corners {SS FF}
set database $::env(E1_BASE)/final.odb
source flow/open.tcl
file mkdir $flow_dir/reports
set eco_block [ord::get_db_block]

# Every cell is locked, fill and spares included, and its status is put back after routing
set statuses [dict create]
foreach inst [$eco_block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

source $::env(E1_PATCH)
source flow/e1/edit.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
lassign [split $signal_layers -] bottom_layer top_layer

# Incremental route of the touched nets
global_route -start_incremental
set rerouted 0
dict for {name _} $eco_touched {
  set net [$eco_block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/reports/eco_e1_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "eco: $rerouted nets rerouted"

# Placement status as the base had it
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {![dict exists $statuses $name]} {
    error "eco: cell $name is not in the base"
  }
  $inst setPlacementStatus [dict get $statuses $name]
}
global_connect

# Views, written before extraction as in the derivative's flow
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

set ::clock_tree_built 1
read_sdc constraints/flow_b0.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
puts [format "eco: SS setup %.1f ps, FF hold %.1f ps, %d pins over the transition limit" [worst_slack -max -corner SS] \
  [worst_slack -min -corner FF] [sta::max_slew_violation_count]]
report_check_types -max_slew -violators
set report_stage final
source flow/reports.tcl

# Worst paths through E1's nets, setup at SS and hold at FF
set report [open $flow_dir/reports/e1_paths.txt w]
puts $report [format "%-22s %12s %12s  %s" net "SS setup" "FF hold" "worst setup path"]
foreach name $eco_new_nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "eco: net $name has no timing object"
  }
  set setup [find_timing_paths -through $net -path_delay max -corner SS]
  set hold [find_timing_paths -through $net -path_delay min -corner FF]
  set setup_slack [expr {[llength $setup] ? [format %.1f [expr {[[lindex $setup 0] slack] * 1e12}]] : "untimed"}]
  set hold_slack [expr {[llength $hold] ? [format %.1f [expr {[[lindex $hold 0] slack] * 1e12}]] : "untimed"}]
  set ends ""
  if {[llength $setup]} {
    set ends "[get_full_name [[lindex $setup 0] startpoint]] -> [get_full_name [[lindex $setup 0] endpoint]]"
  }
  puts $report [format "%-22s %12s %12s  %s" $name $setup_slack $hold_slack $ends]
}
close $report
