# Compact derivative, after A0's global routing: setup repair by threshold swap and sizing, transition
# repair and hold repair at the ends that then miss, on the global routes in an incremental session
#
# At 10 ps hold uncertainty the hold repair after the trees puts hold buffers on the outputs of lane
# queue entries, which also start the lane's compare-and-merge paths, and the routes then take up to
# 50 ps more of those paths. Swapping their cells to a lower threshold or a larger size moves nothing.
# A0's stages repair transitions on placement wires only, and at B0's 120 ps limit the first routed
# layout had a repair buffer's net at 126 ps, so that repair is run again with a margin.
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "compact: after global routing, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

repair_timing -setup -sequence $compact_route_setup_moves -setup_margin $compact_route_setup_margin
puts [format "compact: after setup repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]
repair_design -slew_margin $compact_route_slew_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_remap -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "compact: after transition and hold repair, SS setup %.1f ps, FF hold %.1f ps" [worst_slack -max -corner SS] [worst_slack -min -corner FF]]

# Overflow of the routes as they now stand, from the gcell grid, whose usage counts blockages too
set grid [[ord::get_db_block] getGCellGrid]
set overflow 0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
      if {[$grid getUsage $layer $x $y] > [$grid getCapacity $layer $x $y]} {
        incr overflow
      }
    }
  }
}
puts "compact: after the incremental route, $overflow gcells over capacity"

set report_stage groute
source flow/reports.tcl
write_db $flow_dir/groute.odb
