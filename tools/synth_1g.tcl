# Synthesis of oder_btq for the 1.0 GHz grade, for gatesyn: synth.tcl's steps with the grade's
# settings applied after A0's, the threshold flavours that they name, and the grade's constraints
source flow/settings.tcl
source flow/grade_1g/settings.tcl
set lib_dir $platform/lib/NLDM
set out $::env(FLOW_DIR)/synth
file mkdir $out

set_thread_count $threads

# Slow corner cells of the grade's flavours
foreach vt $grade_synth_flavours {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last, since the first library sets the units (ps, fF)
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $grade_synth_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Cells barred from mapping, as in the grade's layout
set_dont_use $dont_use_cells

# Registers keep their RTL names and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top oder_btq -parameter NUM_TABLES=$::env(NUM_TABLES) {*}$::env(RTL_FILES)

# Instantiated clock gates stay, also those enabled by a constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# The outputs of the reset synchronizers stay wires of their own, so that each reset pin reaches only
# its synchronizer and the test-mode choice behind it. Built for 1000 ps without this, the core
# reset's choice was merged into the logic that it resets, with the pin read there directly.
set_dont_touch [get_nets {core_rst_n apb_domain_rst_n}]

read_sdc -read_dir /opt/signoff constraints/flow_1g.sdc
if {[llength $grade_synth_figures]} {
  set_layout_estimate -figures $grade_synth_figures
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_design_area > $out/area.txt
write_netlist $out/synth.v
