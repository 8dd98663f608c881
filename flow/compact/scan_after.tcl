# Spare cells, after the scan swap and before the first global placement
#
# Clusters of spare gates, one spare scan flop and their tie cells sit on a grid over every
# standard-cell region, so that a later change can be made in metal alone. They are placed and
# fixed here, so that global placement flows around them, and no later repair sizes, buffers or
# moves them. Every input is on the cluster's tie-low net and every output is open. The spare flop
# is tied the same way, clock included, so it loads no clock net and sits in no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Cluster contents, west to east in one row
set cluster_cells {}
set cluster_width 0
foreach {kind cell count} $spare_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_R"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list $kind$index $master]
    incr cluster_width [$master getWidth]
  }
}
foreach {kind cell} {tielo TIELOx1 tiehi TIEHIx1} {
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  lappend cluster_cells [list $kind $master]
  incr cluster_width [$master getWidth]
}

# Keep-outs: macros with their halos, placement blockages, and a square around the clock pin
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - round($macro_halo_x * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
    [expr {[$box xMax] + round($macro_halo_x * $dbu)}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clearance [expr {round($spare_clock_clearance * $dbu)}]
lappend keep_outs [list [expr {[$clock_box xMin] - $clearance}] [expr {[$clock_box yMin] - $clearance}] \
  [expr {[$clock_box xMax] + $clearance}] [expr {[$clock_box yMax] + $clearance}]]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Rows with the spans that placed cells (taps) and keep-outs take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach keep_out $::keep_outs {
    if {[overlaps $keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend taken [list [lindex $keep_out 0] [lindex $keep_out 2]]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] $taken]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row x0 y0 x1 y1 site taken
    if {[$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend taken [list [$box xMin] [$box xMax]]
      lset rows $index 6 $taken
    }
  }
}

# The free span for one cluster nearest to a point, within a window, or {} if there is none
proc free_span {x y window} {
  set best {}
  set best_distance {}
  foreach entry $::rows {
    lassign $entry row x0 y0 x1 y1 site taken
    set row_y [expr {($y0 + $y1) / 2}]
    if {abs($row_y - $y) > $window} continue
    set start [expr {$x - $::cluster_width / 2}]
    set start [expr {$x0 + round(double($start - $x0) / $site) * $site}]
    for {set step 0} {$step * $site <= $window} {incr step} {
      foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        set end [expr {$candidate + $::cluster_width}]
        if {$candidate < $x0 || $end > $x1} continue
        set clear 1
        foreach span $taken {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $end} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {hypot($candidate + $::cluster_width / 2 - $x, $row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $entry $candidate]
          set best_distance $distance
        }
        break
      }
      if {$best ne "" && $step * $site > $best_distance} break
    }
  }
  return $best
}

set clusters {}
proc place_cluster {span} {
  lassign $span entry x
  lassign $entry row x0 y0 x1 y1 site taken
  set number [llength $::clusters]
  set prefix [format "spare_c%03d" $number]
  set tie_low [odb::dbNet_create $::block ${prefix}_tie_lo]
  set tie_high [odb::dbNet_create $::block ${prefix}_tie_hi]
  foreach entry_cell $::cluster_cells {
    lassign $entry_cell kind master
    set inst [odb::dbInst_create $::block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_low
      } elseif {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_high
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_low
      }
    }
    if {![string match flop* $kind]} {
      $inst setDoNotTouch 1
    }
    incr x [$master getWidth]
  }
  $tie_low setDoNotTouch 1
  $tie_high setDoNotTouch 1
  set x_start [lindex $span 1]
  set box [list $x_start $y0 $x $y1]
  lappend ::clusters [list $prefix [expr {($x_start + $x) / 2}] [expr {($y0 + $y1) / 2}]]

  # The cluster's span is taken for the next one
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    if {[lindex $::rows $index 0] eq $row} {
      set taken [lindex $::rows $index 6]
      lappend taken [list $x_start $x]
      lset ::rows $index 6 $taken
    }
  }
}

# Grid points first, each with its cluster within half a pitch. The grid rows are a pitch apart and
# every other row is offset by half a step, so that a point between rows is nearer to a cluster
# than on a square grid of the same count.
set pitch [expr {round($spare_pitch * $dbu)}]
set step [expr {round($spare_pitch * $dbu * 2 / sqrt(3))}]
set window [expr {$pitch / 2}]
set grid_row 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set offset [expr {[incr grid_row] % 2 ? $step / 4 : 3 * $step / 4}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $step} {
    set span [free_span $x $y $window]
    if {$span ne ""} {
      place_cluster $span
    }
  }
}
set grid_clusters [llength $clusters]

# Then the points of the standard-cell rows farthest from any cluster, until every point is in reach
set reach [expr {$spare_reach * $dbu}]
set sample [expr {round(1.0 * $dbu)}]
set points {}
set row_index 0
foreach entry $rows {
  if {[incr row_index] % 4} continue
  lassign $entry row x0 y0 x1 y1 site taken
  set y [expr {($y0 + $y1) / 2}]
  for {set x [expr {$x0 + $sample / 2}]} {$x < $x1} {incr x $sample} {
    set inside 1
    foreach keep_out $keep_outs {
      if {$x >= [lindex $keep_out 0] && $x < [lindex $keep_out 2] && $y >= [lindex $keep_out 1] && $y < [lindex $keep_out 3]} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend points [list $x $y]
    }
  }
}

proc farthest_point {} {
  set worst {}
  set worst_distance -1
  foreach point $::points {
    lassign $point x y
    set nearest {}
    foreach cluster $::clusters {
      set distance [expr {hypot([lindex $cluster 1] - $x, [lindex $cluster 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst_distance} {
      set worst $point
      set worst_distance $nearest
    }
  }
  return [list $worst $worst_distance]
}

set added 0
lassign [farthest_point] worst worst_distance
while {$worst_distance > $reach} {
  set span [free_span {*}$worst $window]
  if {$span eq ""} {
    set span [free_span {*}$worst $pitch]
  }
  if {$span eq ""} {
    error [format "spares: no free span near %.1f %.1f" [expr {[lindex $worst 0] / double($dbu)}] [expr {[lindex $worst 1] / double($dbu)}]]
  }
  place_cluster $span
  incr added
  if {$added > 100} {
    error "spares: reach not met after 100 added clusters"
  }
  lassign [farthest_point] worst worst_distance
}
global_connect

# Report
set spare_area 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/spares.txt w]
puts $report [format "clusters %d (%d on the grid, %d added for reach)" [llength $clusters] $grid_clusters $added]
puts $report [format "cells %d, area %.2f um2" [expr {[llength $clusters] * [llength $cluster_cells]}] $spare_area]
puts $report [format "farthest row point from a cluster %.2f um" [expr {$worst_distance / double($dbu)}]]
foreach cluster $clusters {
  lassign $cluster name x y
  puts $report [format "%s %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
puts [format "spares: %d clusters (%d on the grid, %d added for reach), %.2f um2, farthest row point %.2f um" \
  [llength $clusters] $grid_clusters $added $spare_area [expr {$worst_distance / double($dbu)}]]

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
