# Detailed placement and the placement reports
set corners {SS FF}
set database $::env(FLOW_DIR)/repair.odb
source flow/open.tcl
read_sdc constraints/flow.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report_stage dplace
source flow/reports.tcl

write_db $flow_dir/dplace.odb
write_def $flow_dir/dplace.def
write_verilog $flow_dir/dplace.v
