# Macro clock gates back on the tree
#
# Each gate is fed from a net of the register tree near it, before or behind one of the tree's
# buffers, whose arrival with the gate and buffer delay and the wire to the gate comes closest to
# the stage's SRAM target (the registers' median arrival less clock_sram_lead). The pins go back on
# their buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_of [dict create]
set report [open $flow_dir/reports/macro_clock_taps.txt w]
foreach entry $lp_gates {
  lassign $entry gate clock_name buffer pin_net pins
  if {![dict exists $taps_of $clock_name]} {
    dict set taps_of $clock_name [tree_taps [$block findNet $clock_name]]
  }
  lassign [[$gate findITerm CLK] getAvgXY] - gate_x gate_y
  set best ""
  set best_cost 1e30
  foreach tap [dict get $taps_of $clock_name] {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $clock_sram_reach} continue
    set cost [expr {abs($arrival + $lp_gate_delay + $clock_sram_wire_delay * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "lp: no net of the $clock_name tree within $clock_sram_reach um of [$gate getName]"
  }
  $gate setDoNotTouch 0
  [$gate findITerm CLK] connect $best
  $gate setDoNotTouch 1
  foreach pin $pins {
    $pin connect $pin_net
  }
  $pin_net setDoNotTouch 1
  puts $report [format "%s fed from %s, %.1f ps from the target" [$gate getName] [$best getName] $best_cost]
}
global_connect

# Arrival at each macro clock pin with the gates in
estimate_parasitics -placement
foreach entry $lp_gates {
  lassign $entry gate clock_name buffer pin_net pins
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    puts $report [format "%s arrival %.1f ps, target %.1f ps" $name [get_property [get_pins $name] arrival_max_rise] $target]
  }
}
close $report
puts "lp: [llength $lp_gates] macro clock gates fed from the tree"

report_clock_skew -corner SS > $flow_dir/reports/cts_skew.txt
report_clock_latency -corner SS > $flow_dir/reports/cts_latency.txt
check_placement -verbose

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
