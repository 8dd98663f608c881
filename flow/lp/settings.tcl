# Next base of the compact derivative: the settings that differ from the derivative's.
# flow/lp/stage.tcl applies them right after flow/compact/settings.tcl.

# Floorplan
#
# The derivative's die and core, so that pins, macros and spare grid stay where the derivative has
# them, whatever the level's own cell count would size
set lp_die_area {0 0 120.528 241.11}
set lp_core_area {1.08 2.16 119.448 238.95}

# Port buffers
#
# A port buffer whose loads span more than this half-perimeter takes the stronger cell
set port_buffer_reach 80.0
set port_buffer_strong_cell BUFx12f_ASAP7_75t_R

# Kept nets: none. The derivative's list names insertion nets of E1, whose change this netlist
# carries in its logic, and a later metal-only change on this base gets its own dry run.
set spare_kept_nets {}

# Macro clock gates
#
# Each macro clock pin has its own clock gate and a clock buffer of the derivative's SRAM kind
# (clock_sram_cell) between gate and pin. Both are placed on the pin's side of the macro before
# global placement, the buffer next to the macro and the gate beyond it. At the clock tree the gate
# is fed from the tree net whose arrival with gate, buffer and wire comes closest to the registers'
# median less clock_sram_lead, within clock_sram_reach, and that keeps every pin of it within
# lp_gate_tap_slew with the gate on it. That bound is the clock transition limit (ps), applied to the
# slew estimated from placement at SS with the clock wires on M6 and M5. On the 25 fed nets of the
# next base and the wide derivative in run 030 that estimate lay between 1% below and 35% above the
# slew at SS on the extracted layout, which the clock check judges after routing.
set lp_macro_clock_pins 24
set lp_gate_tap_slew 80.0
set lp_gate_gap 2.0
set lp_gate_delay 70
