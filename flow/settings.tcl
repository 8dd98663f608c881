# Flow settings, by stage

# Libraries and run
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
set site asap7sc7p5t
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

# Cells barred from synthesis and repair
#
# Flops stay DFFHQN sizes, which have an SDFH twin for the scan swap. DFFHQx4 has none, and nothing
# with an asynchronous set or reset has one. Scan flops and clock gates come only from the scan swap
# and the RTL. The rest is the platform's list against congestion, from which repair frees the HB
# delay cells for hold. SLVT serves the clock trees alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL}
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Floorplan
set target_utilization 0.53
set aspect_ratio 2.0
# The released die in um. A level that was released keeps its outline, so that a later build of the RTL
# still fits the place that the core keeps for the block, and the utilization follows from the cells.
set released_die {136.242 272.43}
set core_margin_x 1.08
set core_margin_y 2.16
set lane_channel 22.0
set queue_channel 22.0
set min_row_width 14.0
set macro_halo_x 1.0
set macro_halo_y 2.0
set macro_stack_gap 0.192
set pin_layers_west_east {M4 M6}
set pin_layers_north {M5 M7}
set pin_pitch 0.128

# Power grid
set strap_pitch 10.8
set grid_pitch_field 10.8

# Taps
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Placement
set place_density 0.60

# Timing repair
set hold_margin 20
set port_buffer_cell BUFx2_ASAP7_75t_R

# Clock trees: SLVT buffers, about 35 ps faster than LVT over the tree, for the insertion limit
set clock_root_cell BUFx24_ASAP7_75t_SL
set clock_cells {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sram_cell BUFx12f_ASAP7_75t_SL
set clock_sram_delay 30
set clock_sram_lead 10
set clock_sram_reach 35
set clock_sram_wire_delay 0.5
