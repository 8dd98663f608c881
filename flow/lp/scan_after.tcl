# Macro clock gates and their buffers, after the spare cells and before the first global placement
#
# Every macro clock pin is driven by its own clock gate from synthesis. A clock buffer goes between
# the gate and the pin, since the x1 gate cannot drive the pin's load within the clock transition
# limit. Buffer and gate are placed on the pin's side of the macro, the buffer next to it, and fixed,
# so that global placement flows around them and no repair sizes, buffers or moves them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $clock_sram_cell]

# Gates of the macro clock pins, each with exactly one macro pin on its output
set gated {}
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    incr macro_pins
    set net [$iterm getNet]
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1 || ![string match ICG* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      error "lp: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "lp: the gate of [$inst getName]/[[$iterm getMTerm] getName] drives more than the pin"
    }
    lappend gated [list [[lindex $drivers 0] getInst] $iterm $net]
  }
}
if {$macro_pins != $lp_macro_clock_pins || [llength $gated] != $lp_macro_clock_pins} {
  error "lp: $macro_pins macro clock pins and [llength $gated] gates, not $lp_macro_clock_pins"
}

# Site spans that placed cells take, by row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The free place for a cell of the given width nearest to x in the rows nearest to y, searching away
# from the macro only (direction 1 east, -1 west)
proc free_place {width x y direction} {
  set best {}
  set best_cost {}
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 y1 site
    set row_distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$row_distance > 3 * ($y1 - $y0)} continue
    set start [expr {$x0 + round(double(($direction > 0 ? $x : $x - $width) - $x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set left [expr {$start + $direction * $step * $site}]
      set right [expr {$left + $width}]
      if {$left < $x0 || $right > $x1} break
      set clear 1
      foreach span [expr {[dict exists $::taken $y0] ? [dict get $::taken $y0] : {}}] {
        if {$left < [lindex $span 1] && [lindex $span 0] < $right} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set cost [expr {abs($left - $start) + 2 * $row_distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row $left $y0]
        set best_cost $cost
      }
      break
    }
  }
  if {$best eq ""} {
    error [format "lp: no free place near %.2f %.2f" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  return $best
}

proc place_fixed {inst place} {
  lassign $place row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set box [$inst getBBox]
  dict lappend ::taken $y [list [$box xMin] [$box xMax]]
}

# Buffer between gate and pin, then both placed on the pin's side
set gap [expr {round($lp_gate_gap * $dbu)}]
set report [open $flow_dir/reports/macro_clock_gates.txt w]
set index 0
foreach entry $gated {
  lassign $entry gate pin gated_net
  set macro [$pin getInst]
  lassign [$pin getAvgXY] - pin_x pin_y
  set box [$macro getBBox]
  set direction [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  set edge [expr {$direction > 0 ? [$box xMax] + $gap : [$box xMin] - $gap}]

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
  set pin_net [odb::dbNet_create $block "clknet_sram_$index"]
  $pin_net setSigType CLOCK
  $gated_net setSigType CLOCK
  $pin disconnect
  $pin connect $pin_net
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $pin_net
  $gated_net setDoNotTouch 1
  $pin_net setDoNotTouch 1

  place_fixed $buffer [free_place [$buffer_master getWidth] $edge $pin_y $direction]
  set buffer_box [$buffer getBBox]
  set beyond [expr {$direction > 0 ? [$buffer_box xMax] : [$buffer_box xMin]}]
  set buffer_y [expr {([$buffer_box yMin] + [$buffer_box yMax]) / 2}]
  place_fixed $gate [free_place [[$gate getMaster] getWidth] $beyond $buffer_y $direction]

  lassign [$gate getLocation] gate_x gate_y
  lassign [$buffer getLocation] buffer_x buffer_y
  puts $report [format "%s/%s gate %s at %.3f %.3f buffer clkbuf_sram_%d at %.3f %.3f" \
    [$macro getName] [[$pin getMTerm] getName] [$gate getName] [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] \
    $index [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]]
  incr index
}
close $report
global_connect
puts "lp: $index macro clock gates with their buffers placed and fixed beside their pins"

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
