# Retire interface from the ROB on clk (ret_)
set retire_inputs [get_ports ret_* -filter "direction == input"]
set retire_outputs [get_ports ret_* -filter "direction == output"]

set_input_delay {*}$core_arrival -max $retire_delay $retire_inputs
set_input_delay {*}$core_arrival -min 0 $retire_inputs
set_output_delay {*}$core_arrival -max $retire_delay $retire_outputs
set_output_delay {*}$core_arrival -min 0 $retire_outputs
