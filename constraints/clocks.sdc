# Clocks and margins, in ps and fF as the cell libraries

# Core and APB clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Transition limits
set_max_transition 160 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their arcs get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
