# Clock trees
#
# The SRAM clock pins are taken off their nets while the trees are built, so that the tree builder
# balances registers alone and gives the macros no tree of their own. They are then hung on the
# register tree, so that the macros see the latency of the registers around them, which keeps hold
# repair into their inputs small.
set corners {SS FF}
set database $::env(FLOW_DIR)/dplace.odb
source flow/open.tcl
file mkdir $flow_dir/reports
read_sdc constraints/flow.sdc

set_dont_use $dont_use_cells
unset_dont_use [concat $clock_root_cell $clock_cells $clock_sram_cell]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M6 and M5, where the trunk runs
set_wire_rc -clock -layers {M6 M5}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off their nets"

# Tree. Options of the router's own tree builder come from CTS_ARGS.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -apply_ndr none {*}$cts_args

# SRAM clock pins back on the register tree. Each SRAM gets a buffer of its own, because its clock
# pins load a net far more than registers do. The buffer is fed from a net of the tree near the
# SRAM, before or behind one of the tree's buffers, whose arrival with the new buffer's delay and
# the wire to it comes closest to the registers' median arrival less a small margin. The margin eases
# hold into the SRAM inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrivals [lsort -real [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  get_property $pin arrival_max_rise
}]]
set target [expr {[lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]] - $clock_sram_lead}]
puts [format "cts: register clock arrivals %.1f to %.1f ps, SRAM target %.1f ps" \
  [lindex $register_arrivals 0] [lindex $register_arrivals end] $target]

# Taps of a tree: the input and the output of each of its buffers, with place and arrival
proc tree_taps {net} {
  set taps {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      lassign [$output getAvgXY] - x y
      foreach {tap pin} [list $current [$iterm getMTerm] [$output getNet] [$output getMTerm]] {
        lappend taps [list $tap $x $y [get_property [get_pins [$inst getName]/[$pin getName]] arrival_max_rise]]
      }
      lappend pending [$output getNet]
    }
  }
  return $taps
}
set taps_of [dict create]
foreach entry $macro_clock_pins {
  set net_name [lindex $entry 1]
  if {![dict exists $taps_of $net_name]} {
    dict set taps_of $net_name [tree_taps [$block findNet $net_name]]
  }
}
set pins_of [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm net_name
  dict lappend pins_of [list [[$iterm getInst] getName] $net_name] $iterm
}
set db [ord::get_db]
set sram_buffer_master [$db findMaster $clock_sram_cell]
set tap_buffers [dict create]
set index 0
dict for {key iterms} $pins_of {
  lassign $key inst_name net_name
  lassign [[lindex $iterms 0] getAvgXY] - pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach tap [dict get $taps_of $net_name] {
    lassign $tap net x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $clock_sram_reach} continue
    # A level may cap the SRAM buffers on one net, where a leaf net that took many of them across the
    # lanes grew too long for its driver's transition.
    if {[info exists clock_sram_tap_buffers] && [dict exists $tap_buffers $net]
        && [dict get $tap_buffers $net] >= $clock_sram_tap_buffers} continue
    set cost [expr {abs($arrival + $clock_sram_delay + $clock_sram_wire_delay * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "cts: no buffer of the tree behind $net_name within $clock_sram_reach um of $inst_name"
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  set box [[[lindex $iterms 0] getInst] getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best
  dict incr tap_buffers $best
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "cts: %s on clkbuf_sram_%d fed from %s, %.1f ps from the target" $inst_name $index [$best getName] $best_cost]
  incr index
}
global_connect

# Double width and spacing on the nets above the leaves
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set only_buffers 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set only_buffers 0
    }
  }
  if {$only_buffers && $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the double rule"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -corner SS > $flow_dir/reports/cts_skew.txt
report_clock_latency -corner SS > $flow_dir/reports/cts_latency.txt
detailed_placement
check_placement -verbose

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
