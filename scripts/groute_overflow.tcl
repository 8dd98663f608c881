# First global route of a post-tree database as flow/groute.tcl runs it, with the overflowing gcell edges of every round
foreach name {FLOW_DIR OVERFLOW_DB OVERFLOW_SDC OVERFLOW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "groute_overflow: $name is not set"
    exit 1
  }
}

# Setup of the stage
set corners {SS FF}
set database $::env(OVERFLOW_DB)
source flow/open.tcl
if {[info exists ::env(OVERFLOW_SETTINGS)]} {
  foreach file $::env(OVERFLOW_SETTINGS) {
    source $file
  }
}
set_thread_count $threads

set ::clock_tree_built 1
read_sdc $::env(OVERFLOW_SDC)
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Report every round. The router writes the plain report only when the last round leaves overflow,
# and the rounds before it are the ones worth reading.
set report $::env(OVERFLOW_REPORT)
file mkdir [file dirname $report]
foreach old [glob -nocomplain [file rootname $report]*] {
  file delete $old
}
global_route -congestion_report_file $report -congestion_report_iter_step 1 -verbose

set written [lsort -dictionary [glob -nocomplain [file rootname $report]*]]
if {[llength $written] == 0} {
  puts stderr "groute_overflow: the router wrote no congestion report next to $report"
  exit 1
}
foreach file $written {
  puts "groute_overflow: wrote $file"
}
