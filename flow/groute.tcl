# Global routing, judged before detailed routing, and antenna repair
set corners {SS FF}
set database $::env(FLOW_DIR)/postcts.odb
source flow/open.tcl
file mkdir $flow_dir/reports

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $flow_dir/reports/groute_congestion.rpt -verbose

# The kit's LEF has no antenna rules, so this finds nothing today. It stays in the flow for a LEF
# that has them.
repair_antennas
check_antennas

estimate_parasitics -global_routing
set report_stage groute
source flow/reports.tcl

write_db $flow_dir/groute.odb
