# Detailed routing
set corners {SS}
set database $::env(FLOW_DIR)/groute.odb
source flow/open.tcl
file mkdir $flow_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/reports/droute_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_db $flow_dir/droute.odb
