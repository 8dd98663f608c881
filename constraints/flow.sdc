# Functional timing for synthesis and layout
source [file dirname [info script]]/func.sdc

# Layout keeps scan_en a timed input, so that it gets a buffer tree and the scan pins are repaired too. Each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# scan_en is static in functional operation and reaches registers of both clocks, so its paths are bounded to one core clock period, without the trees' latency, instead of being timed against either clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]

# As a static input, scan_en has no hold relation to either clock.
set_false_path -hold -from [get_ports scan_en]
