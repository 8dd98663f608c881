# Functional mode
set core_period 1176
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Scan shift is off in functional mode, so the scan multiplexers and the clock gates' test enables are held.
set_case_analysis 0 [get_ports scan_en]

# In functional mode the resets pass through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

source $constraints/boundary.sdc

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival apb_clk]

set fetch_input_delay 530
set fetch_output_delay 470
source $constraints/fetch.sdc

set retire_delay 650
source $constraints/retire.sdc

source $constraints/apb.sdc

set test_input_delay 530
set test_output_delay 470
source $constraints/test.sdc

source $constraints/resets.sdc
source $constraints/crossings.sdc
source $constraints/scan.sdc
