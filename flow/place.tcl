# Global placement, timing driven
set corners {SS}
set database $::env(FLOW_DIR)/scan.odb
source flow/open.tcl
file mkdir $flow_dir/reports
read_sdc constraints/flow.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
set report_stage place
source flow/reports.tcl

write_db $flow_dir/place.odb
write_def $flow_dir/place.def
write_verilog $flow_dir/place.v
