# Libraries, views and wire values that every stage loads
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $threads

set lib_dir $platform/lib/NLDM
set cell_libraries {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libraries asap7sc7p5t_INVBUF_${vt}_@_nldm_220122.lib.gz
  lappend cell_libraries asap7sc7p5t_SIMPLE_${vt}_@_nldm_211120.lib.gz
  lappend cell_libraries asap7sc7p5t_AO_${vt}_@_nldm_211120.lib.gz
  lappend cell_libraries asap7sc7p5t_OA_${vt}_@_nldm_211120.lib.gz
  lappend cell_libraries asap7sc7p5t_SEQ_${vt}_@_nldm_220123.lib
}

# Slow corner, and the fast one where a stage repairs hold. The SRAM views are typical only and serve both.
define_corners {*}$corners
foreach corner $corners {
  foreach library $cell_libraries {
    read_liberty -corner $corner $lib_dir/[string map [list @ $corner] $library]
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

if {[info exists database]} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Wire values, with M8 and M9 from the extraction rules, since the platform gives them none
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
