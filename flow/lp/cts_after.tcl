# Macro clock gates back on the tree
#
# Each gate is fed from a net of the register tree near it, before or behind one of the tree's
# buffers, whose arrival with the gate and buffer delay and the wire to the gate comes closest to
# the stage's SRAM target (the registers' median arrival less clock_sram_lead). A net is taken only
# if, with the gate on it, no pin of the net has an estimated slew at SS over lp_gate_tap_slew;
# otherwise the next closest net is tried. The pins go back on their buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps_of [dict create]
set report [open $flow_dir/reports/macro_clock_taps.txt w]

# Largest slew, rise or fall, over the input pins of a net, from the last placement estimate. The
# stage loads SS and FF, so the largest is SS's.
proc lp_net_slew {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {![string is double -strict $slew]} {
        error "lp: no slew at [get_full_name $pin]"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

set tapped_nets [dict create]
foreach entry $lp_gates {
  lassign $entry gate clock_name buffer pin_net pins
  if {![dict exists $taps_of $clock_name]} {
    dict set taps_of $clock_name [tree_taps [$block findNet $clock_name]]
  }
  lassign [[$gate findITerm CLK] getAvgXY] - gate_x gate_y
  set candidates {}
  foreach tap [dict get $taps_of $clock_name] {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
    if {$distance > $clock_sram_reach} continue
    set cost [expr {abs($arrival + $lp_gate_delay + $clock_sram_wire_delay * $distance - $target)}]
    lappend candidates [list $net $cost]
  }
  if {![llength $candidates]} {
    error "lp: no net of the $clock_name tree within $clock_sram_reach um of [$gate getName]"
  }
  set best ""
  set tried {}
  $gate setDoNotTouch 0
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate net cost
    if {[lsearch -exact $tried [$net getName]] >= 0} continue
    lappend tried [$net getName]
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    lassign [lp_net_slew $net] slew slew_pin
    if {$slew <= $lp_gate_tap_slew} {
      set best $net
      set best_cost $cost
      break
    }
    puts $report [format "%s not fed from %s, %.1f ps from the target: slew %.1f ps at %s over %.1f ps" \
      [$gate getName] [$net getName] $cost $slew $slew_pin $lp_gate_tap_slew]
    [$gate findITerm CLK] disconnect
  }
  if {$best eq ""} {
    error "lp: no net of the $clock_name tree within $clock_sram_reach um of [$gate getName] keeps its slew within $lp_gate_tap_slew ps"
  }
  $gate setDoNotTouch 1
  dict set tapped_nets [$best getName] $best
  foreach pin $pins {
    $pin connect $pin_net
  }
  $pin_net setDoNotTouch 1
  puts $report [format "%s fed from %s, %.1f ps from the target, slew %.1f ps at %s" \
    [$gate getName] [$best getName] $best_cost $slew $slew_pin]
}

# A later gate on a net upstream of an earlier one's net slows that net's driver, so every fed net
# is measured again with all gates in
estimate_parasitics -placement
dict for {name net} $tapped_nets {
  lassign [lp_net_slew $net] slew slew_pin
  puts $report [format "%s with every gate in: slew %.1f ps at %s" $name $slew $slew_pin]
  if {$slew > $lp_gate_tap_slew} {
    error "lp: with every gate in, $name has a slew of $slew ps at $slew_pin, over $lp_gate_tap_slew ps"
  }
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
