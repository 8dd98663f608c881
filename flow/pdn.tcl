# Power grid
#
# M1 and M2 rails under the rows, sparse M5 and M6 straps that also cross the macros' M4 supply
# pins, and the main grid on M8 and M9, whose M9 straps are the block's supply pins. The table
# field draws most of the power, so each table macro adds M8 straps of its own between those of
# the core grid.
set corners {SS}
set database $::env(FLOW_DIR)/floorplan.odb
source flow/open.tcl

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $grid_pitch_north -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $grid_pitch_field -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The main grid reaches down where its straps cross: M9 to M6 and M8 to M5, through stacked vias.
# The cuts from V6 up are spaced out, since the default arrays break their spacing rules there:
# 0.078 um on V6 and V7, and 0.114 um on V8 and in the stacks that hold it.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Table macros: their M4 pins join the core's M5 straps, and added M8 straps thicken the field
define_pdn_grid -name field -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} -halo 0
add_pdn_stripe -grid field -layer M8 -width 1.6 -spacing 1.0 -pitch $grid_pitch_field -offset [expr {$grid_pitch_field / 4}]
add_pdn_connect -grid field -layers {M4 M5}
add_pdn_connect -grid field -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid field -layers {M8 M9} -cut_pitch 0.114

# Queue macros: M4 pins to the core's M5 straps
define_pdn_grid -name queue -voltage_domains CORE -macro -cells {fakeregfile_128x64} -halo 0
add_pdn_connect -grid queue -layers {M4 M5}

pdngen

write_db $flow_dir/pdn.odb
