# 1.0 GHz grade, after A0's global routing: setup repair on the global routes by threshold swap and
# sizing only, hold repair at the ends that miss and transition repair, in an incremental routing
# session
#
# A0 repairs setup last after the clock trees, on placement wires. At 1000 ps the routes and the hold
# buffers of that repair take the margin that placement showed, on the lane and retire paths, whose
# cells are mostly RVT. Swapping those cells to a lower threshold or a larger size moves nothing, so
# the placement and the clock tree stay as they are.
if {![llength $grade_route_setup_moves]} {
  puts "grade: no repair after global routing"
  return
}
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "grade: after global routing, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
repair_timing -setup -sequence $grade_route_setup_moves -setup_margin $grade_route_setup_margin
puts [format "grade: after setup repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_remap -skip_pin_swap -skip_gate_cloning
puts [format "grade: after hold repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# Transitions, with a margin for the routed wires: the flow repaired them on placement wires, and the
# first routed layout had three pins 5% over the 120 ps limit
repair_design -slew_margin $grade_route_slew_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "grade: after transition repair and legalization, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

set report_stage groute
source flow/reports.tcl
write_db $flow_dir/groute.odb
