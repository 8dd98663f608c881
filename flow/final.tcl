# Filler cells, parasitics and the final views
set corners {SS TT FF}
set database $::env(FLOW_DIR)/droute.odb
source flow/open.tcl
file mkdir $flow_dir/reports

# Every row is filled, and the supplies reach the new cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# Views for the open tools, written before extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Parasitics by the kit's extraction rules, which are one set for every corner, and the timing at
# each corner with them
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
set report_stage final
source flow/reports.tcl
