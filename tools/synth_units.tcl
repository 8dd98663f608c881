# Synthesis of oder_btq as tools/synth.tcl does it, with each unit kept as a module, for its size
source flow/settings.tcl
set lib_dir $platform/lib/NLDM
set out $::env(UNITS_DIR)
file mkdir $out

set_thread_count $::env(UNITS_THREADS)

# Slow corner cells, RVT and LVT
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros last
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

set_dont_use $dont_use_cells

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules. Constants still pass into them and unread outputs go, as in the flat run,
# so the base lane comes out as a variant of its own.
set_keep_hierarchy btq_mdq btq_retire btq_train btq_lane btq_csr btq_apb

read_rtl -top oder_btq -parameter NUM_TABLES=$::env(NUM_TABLES) {*}$::env(RTL_FILES)

set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

read_sdc -read_dir /opt/signoff constraints/flow.sdc

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/synth.v
