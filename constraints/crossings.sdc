# Crossings between clk and apb_clk
#
# Only the functional data pins (D) of the capturing registers are named. In shift mode the scan data pins stay timed, as both clocks then come from the tester in step.
set core_data_pins [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set apb_data_pins [get_pins -of_objects [all_registers -clock apb_clk -edge_triggered] -filter "name == D"]

# APB requests and held address and data enter the core domain through two-flop synchronizers or are qualified by one. The path is bounded to one core clock period, without the trees' latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_data_pins

# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks apb_clk] -to $core_data_pins

# Acknowledges, read data and the synchronized core reset enter the APB domain the same way, with the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_data_pins

# The same crossing has no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $apb_data_pins
