# 1.0 GHz grade, timing for synthesis and layout: the grade's functional mode with scan_en timed as
# in A0's layout constraints
source [file dirname [info script]]/func_1g.sdc

# Layout keeps scan_en a timed input, so that it gets a buffer tree and the scan pins are repaired too. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional operation and reaches registers of both clocks, so its paths are bounded to one core clock period, without the trees' latency, instead of being timed against either clock. Its arrival is set at the pin, since the port budget's count from the mean clock arrival would add the tree's latency to the bound once the tree stands.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]

# As a static input, scan_en has no hold relation to either clock.
set_false_path -hold -from [get_ports scan_en]
