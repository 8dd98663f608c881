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
# delay cells for hold.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set hold_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# Floorplan
set target_utilization 0.53
set aspect_ratio 2.0
set core_margin_x 1.08
set core_margin_y 2.16
set lane_channel 22.0
set queue_channel 22.0
set min_row_width 14.0
set macro_halo_x 1.0
set macro_halo_y 2.0
set pin_layers_west_east {M4 M6}
set pin_layers_north {M5 M7}
set pin_pitch 0.128

# Power grid
set strap_pitch 10.8
set grid_pitch_field 10.8
set grid_pitch_north 21.6

# Taps
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Timing repair
set hold_margin 20
