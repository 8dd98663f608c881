# Power grid
#
# M1 and M2 rails under the rows, M5 and M6 straps that also cross the macros' M4 supply pins, and
# M7 straps that carry the current up to the main grid on M8 and M9, whose M9 straps are the
# block's supply pins.
set corners {SS}
set database $::env(FLOW_DIR)/floorplan.odb
source flow/open.tcl

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The M5 and M6 straps stand at half the pitch of the others, and the M5 straps are
# nearly twice the stock width, since a macro's current leaves its M4 supply pins only where M5 straps
# cross them and runs along those straps to the next M6 strap. At the stock 0.12 um and 10.8 um
# the queue macros dropped 3.8%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 2}] -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $strap_pitch -offset 2.0

# M8 runs across the whole block, over the macros too, so that neighbouring M9 straps are tied on M8
# all along their length and the drop depends less on where the level above feeds them. Straps that
# stopped at each macro's edge read 1.64% at a 100 um feed pitch, these 1.46%, with no cost to
# timing or overflow at global route (run 008).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $grid_pitch_field -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $grid_pitch_field -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each layer from M6 up joins the next through its own via array, with no stack: a stacked via
# leaves pads on the layers between, wider than M6 and M7 may be across their direction. The cuts
# are spaced out, since the default arrays break the spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 pins join the core's M5 straps
define_pdn_grid -name field -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} -halo 0
add_pdn_connect -grid field -layers {M4 M5}

pdngen

write_db $flow_dir/pdn.odb
