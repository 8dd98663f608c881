# APB slave on apb_clk (apb_)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_delay [expr {0.4 * $apb_period}]

set_input_delay {*}$apb_arrival -max $apb_delay $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max $apb_delay $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
