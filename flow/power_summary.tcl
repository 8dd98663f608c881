# Power of the final layout without a workload, for comparing threshold mixes between levels:
# internal, switching and leakage at TT, and leakage at SS, with inputs toggling at 10% a cycle and
# the activity propagated from there. The workload power of sign-off is the figure of record.
set corners {TT SS}
set database $::env(FLOW_DIR)/final.odb
source flow/open.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
set_power_activity -input -activity 0.1
file mkdir $flow_dir/reports
set out [open $flow_dir/reports/power_summary.txt w]
foreach corner $corners {
  report_power -corner $corner -digits 4 > $flow_dir/reports/power_$corner.txt
  set source [open $flow_dir/reports/power_$corner.txt]
  set text [read $source]
  close $source
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "power summary: no Total row in the $corner report"
  }
  set line [format "%s: internal %.2f mW, switching %.2f mW, leakage %.3f mW, total %.2f mW" $corner \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  puts $out $line
  puts $line
}
close $out
