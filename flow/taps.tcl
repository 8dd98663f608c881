# Tap cells, also at the row ends
set corners {SS}
set database $::env(FLOW_DIR)/pdn.odb
source flow/open.tcl

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y \
  -row_min_width $min_row_width
global_connect

write_db $flow_dir/taps.odb
