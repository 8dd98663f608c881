# Reset pins, each into a two-flop synchronizer of its own domain
#
# The input delay of 0 only gives the pins an arrival. What counts is the bound below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports apb_rst_n]

# Both reset pins are asynchronous to every clock. Each path from them is bounded to one core clock period, without the tree's latency.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]

# An asynchronous pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]
