# Placement reports: timing at both corners, area, threshold flavours and lane channel density
set reports $flow_dir/reports
file mkdir $reports
set prefix $reports/$report_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

report_checks -corner [lindex $corners 0] -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.txt
report_checks -corner [lindex $corners 0] -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 1 > ${prefix}_setup_ends.txt
report_checks -corner [lindex $corners end] -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_design_area > ${prefix}_area.txt

# Summary
set summary [open ${prefix}_summary.txt w]
foreach corner $corners {
  puts $summary [format "%s setup: worst slack %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts $summary [format "%s hold: worst slack %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# Cells by threshold flavour, and utilization without taps
set flavours [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set cells 0
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary [format "cells %d, cell area %.1f um2, macros %.1f um2, utilization %.1f%%" $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "hold buffers %d, %.1f um2, %.1f%% of the cell area" $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}]]
dict for {flavour count} $flavours {
  puts $summary [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Local density in each lane channel, between a table's two banks and over its tile
set tiles [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {gen_tag\\?\[([0-9]+)\\?\].*u_bank([01])} $name -> table bank]} {
    dict lappend tiles "table $table" [list $bank [$inst getBBox]]
  } elseif {[regexp {u_lane_base.*u_bank([01])} $name -> bank]} {
    dict lappend tiles "base table" [list $bank [$inst getBBox]]
  } elseif {[regexp {u_word\\?\[([0-9])\\?\]} $name -> word]} {
    dict lappend tiles queue [list [expr {$word < 2 ? 0 : 1}] [$inst getBBox]]
  }
}
dict for {tile macros} $tiles {
  set x0 [tcl::mathfunc::max {*}[lmap entry $macros { if {[lindex $entry 0] == 0} { [lindex $entry 1] xMax } else continue }]]
  set x1 [tcl::mathfunc::min {*}[lmap entry $macros { if {[lindex $entry 0] == 1} { [lindex $entry 1] xMin } else continue }]]
  set y0 [tcl::mathfunc::min {*}[lmap entry $macros { [lindex $entry 1] yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap entry $macros { [lindex $entry 1] yMax }]]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set used [expr {$used + [$master getWidth] * [$master getHeight]}]
    }
  }
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  puts $summary [format "channel of %s: %.1f x %.1f um, cells %.1f um2, density %.1f%%" $tile \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$used / double($dbu * $dbu)}] [expr {100 * $used / $area}]]
}
close $summary
set summary [open ${prefix}_summary.txt]
puts [read $summary]
close $summary
