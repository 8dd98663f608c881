# 1.0 GHz grade, functional mode: A0's constraint files with the core clock at 1000 ps, the port
# delays of A0 in ps, and the B0 hold uncertainty and data transition limit. Every bound that A0
# ties to one core period (crossings, resets, scan crossings) follows the period through
# core_period.
set core_period 1000
set apb_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Scan shift is off in functional mode, so the scan multiplexers and the clock gates' test enables are held.
set_case_analysis 0 [get_ports scan_en]

# In functional mode the resets pass through their synchronizers, not the test bypass.
set_case_analysis 0 [get_ports test_mode]

source $constraints/boundary.sdc

# Port budgets against the mean clock arrival at the registers, in ps as at A0: the core's wires to
# these pins are no shorter in the faster bin, so the block takes the whole cut of the period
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

# The B0 values from A0 silicon correlation: 10 ps of hold uncertainty and 120 ps on data transitions.
# The 80 ps limit on clock paths stays.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
