# Timing repair after global placement
#
# Setup is repaired at the slow corner. The SRAM views are typical only and ask for about 50 ps of
# hold at every corner, so hold is repaired with the fast corner loaded too, where the flops that
# drive the SRAM inputs are quickest. The clocks are still ideal here.
set corners {SS FF}
set database $::env(FLOW_DIR)/stitch.odb
source flow/open.tcl
file mkdir $flow_dir/reports
read_sdc constraints/flow.sdc

set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

report_design_area > $flow_dir/reports/repair_area.txt

write_db $flow_dir/repair.odb
