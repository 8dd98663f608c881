# Scan shift mode, both clocks at 10 ns
set core_period 10000
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# In shift mode scan_en selects the scan data pins and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# In shift mode the reset pins bypass their synchronizers, as in every test mode.
set_case_analysis 1 [get_ports test_mode]

source $constraints/boundary.sdc

# Port budgets, 40% of the shift period on every port
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

set fetch_input_delay 4000
set fetch_output_delay 4000
source $constraints/fetch.sdc

set retire_delay 4000
source $constraints/retire.sdc

source $constraints/apb.sdc

set test_input_delay 4000
set test_output_delay 4000
source $constraints/test.sdc

source $constraints/resets.sdc
source $constraints/crossings.sdc
