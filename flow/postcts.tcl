# Timing repair with the clock trees built
#
# The constraints are read again once the trees stand, so that the port budgets count from the mean
# arrival of the propagated clocks. Setup is repaired at the slow corner and hold with the fast
# corner loaded too, as before the trees.
set corners {SS FF}
set database $::env(FLOW_DIR)/cts.odb
source flow/open.tcl
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers {M6 M5}

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage postcts
source flow/reports.tcl

write_db $flow_dir/postcts.odb
write_def $flow_dir/postcts.def
write_verilog $flow_dir/postcts.v
