# Fetch interface on clk, with metadata write (md_), prediction read (pred_) and redirect (rdr_)
set fetch_inputs [get_ports {md_* pred_* rdr_*} -filter "direction == input"]
set fetch_outputs [get_ports {md_* pred_* rdr_*} -filter "direction == output"]

set_input_delay {*}$core_arrival -max $fetch_input_delay $fetch_inputs
set_input_delay {*}$core_arrival -min 0 $fetch_inputs
set_output_delay {*}$core_arrival -max $fetch_output_delay $fetch_outputs
set_output_delay {*}$core_arrival -min 0 $fetch_outputs
