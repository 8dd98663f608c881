# Scan and test ports, timed against clk
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]

set_input_delay {*}$core_arrival -max $test_input_delay $test_inputs
set_input_delay {*}$core_arrival -min 0 $test_inputs
set_output_delay {*}$core_arrival -max $test_output_delay $test_outputs
set_output_delay {*}$core_arrival -min 0 $test_outputs
