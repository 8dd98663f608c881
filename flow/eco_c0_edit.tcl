# C0 functional ECO, first stage: the logical patch on the routed B0 database, placed, clocked and
# stitched into the scan chains, with every B0 cell locked
set corners {SS}
set database $::env(ECO_START)/final.odb
source flow/open.tcl
source $::env(ECO_PATCH)
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# B0 cells and their places and status, fill aside, also for the counts of the next stage
set start_cells [dict create]
set start_list [open $flow_dir/reports/b0_cells.txt w]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  puts $start_list [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] $type]
}
close $start_list
remove_fillers

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name is not in the database"
  }
  return $inst
}

# Nets whose pins change, for the incremental routing of the next stage
set touched [dict create]

# B0 left every clock net and every cell on one, registers included, as do-not-touch. It is taken
# off here for the edits and put back at the end, so that later repair keeps the tree as B0 built it.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_insts [$inst getName]
    $inst setDoNotTouch 0
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# New nets and cells
#
# A new register is made as the scan flop of its size and flavour, as the scan stage swaps every
# flop; its clock, scan input and scan enable are joined below.
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master pins
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> size flavour]} {
    set master SDFHx${size}_ASAP7_75t_$flavour
  }
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master for $name"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  lappend new_insts $inst
  foreach {pin net} $pins {
    if {$net eq "@clock"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [find_net $block $net]
    dict set touched $net 1
  }
}

# Sink pins moved onto the new logic
foreach move $eco_moves {
  lassign $move name pin net old
  set iterm [[find_inst $block $name] findITerm $pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne $old} {
    error "eco: $name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [find_net $block $net]
  dict set touched $old 1
  dict set touched $net 1
}

# B0 cells left without a load. Afterwards every touched net must have one driver and a load, and a
# net left with no pin goes too.
set removed_masters [dict create]
foreach name $eco_removed {
  set inst [find_inst $block $name]
  dict set removed_masters $name [[$inst getMaster] getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} {
    error "eco: net $name has $drivers drivers and $loads loads after the patch"
  }
}

# Places: each new cell at the mean of the placed cells and ports on its nets, repeated until cells
# that see only other new cells have places too
proc pin_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
      lappend places [$other_inst getLocation]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend places [list [$box xMin] [$box yMin]]
      }
    }
  }
  return $places
}

set unplaced $new_insts
for {set round 0} {[llength $unplaced] > 0 && $round < 50} {incr round} {
  set still {}
  set placed_now {}
  foreach inst $unplaced {
    set places [pin_places $inst]
    if {[llength $places] == 0} {
      lappend still $inst
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      set x [expr {$x + [lindex $place 0]}]
      set y [expr {$y + [lindex $place 1]}]
    }
    lappend placed_now [list $inst [expr {round($x / [llength $places])}] [expr {round($y / [llength $places])}]]
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

# Clock: each new register on the nearest driver of the clock leaves that its clock reaches in B0
set clock_joins {}
foreach {name leaves} $eco_clock_leaves {
  set inst [find_inst $block $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    set net [find_net $block $leaf]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no clock leaf driver found for $name"
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  lappend clock_joins [list $name [$best getName] [expr {double($best_distance) / $dbu}]]
  puts [format "eco: %s joins clock leaf %s, driver %.1f um away" $name [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Scan: each new register goes into the shortest chain, between the two neighbouring flops of that
# chain on clk where it adds the least wire. It takes the scan input of the later flop and drives it.
set chain_order {}
set chain_lines [dict create]
set chains_in [open $::env(ECO_CHAINS_IN) r]
set current ""
while {[gets $chains_in line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+)$} $line -> chain scan_in scan_out count]} {
    set current $chain
    lappend chain_order $chain
    dict set chain_lines $chain [list "$scan_in $scan_out" {}]
  } elseif {[regexp {^  (flop|lockup) (\S+) (\S+)$} $line -> kind name domain]} {
    set entry [dict get $chain_lines $current]
    dict set chain_lines $current [list [lindex $entry 0] [concat [lindex $entry 1] [list [list $kind $name $domain]]]]
  } elseif {[string trim $line] ne ""} {
    error "eco: cannot read '$line' in $::env(ECO_CHAINS_IN)"
  }
}
close $chains_in

proc flop_count {members} {
  set count 0
  foreach member $members {
    if {[lindex $member 0] eq "flop"} {
      incr count
    }
  }
  return $count
}

proc place_of {block name} {
  return [[find_inst $block $name] getLocation]
}

set scan_joins {}
foreach name $eco_registers {
  set inst [find_inst $block $name]
  lassign [$inst getLocation] x y
  # the shortest chains, and among them the cheapest insertion
  set shortest ""
  foreach chain $chain_order {
    set count [flop_count [lindex [dict get $chain_lines $chain] 1]]
    if {$shortest eq "" || $count < $shortest} {
      set shortest $count
    }
  }
  set best ""
  foreach chain $chain_order {
    set members [lindex [dict get $chain_lines $chain] 1]
    if {[flop_count $members] != $shortest} continue
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
      lassign [lindex $members $index] kind_before before domain_before
      lassign [lindex $members [expr {$index + 1}]] kind_after after domain_after
      if {$kind_before ne "flop" || $kind_after ne "flop" || $domain_before ne "clk" || $domain_after ne "clk"} continue
      lassign [place_of $block $before] before_x before_y
      lassign [place_of $block $after] after_x after_y
      set cost [expr {abs($before_x - $x) + abs($before_y - $y) + abs($after_x - $x) + abs($after_y - $y) \
        - abs($before_x - $after_x) - abs($before_y - $after_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $chain $index $after]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no place in a chain for $name"
  }
  lassign $best cost chain index after
  set after_inst [find_inst $block $after]
  set scan_net [[$after_inst findITerm SI] getNet]
  set enable_net [[$after_inst findITerm SE] getNet]
  set output_net [[$inst findITerm QN] getNet]
  [$after_inst findITerm SI] disconnect
  [$after_inst findITerm SI] connect $output_net
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect $enable_net
  foreach net [list $scan_net $enable_net $output_net] {
    dict set touched [$net getName] 1
  }
  set entry [dict get $chain_lines $chain]
  dict set chain_lines $chain [list [lindex $entry 0] [linsert [lindex $entry 1] [expr {$index + 1}] [list flop $name clk]]]
  lappend scan_joins [list $name $chain [expr {double($cost) / $dbu}]]
  puts [format "eco: %s joins chain %s before %s, %.1f um more wire" $name $chain $after [expr {double($cost) / $dbu}]]
}

set chains_out [open $flow_dir/reports/scan_chains.txt w]
foreach chain $chain_order {
  lassign [dict get $chain_lines $chain] ports members
  puts $chains_out "chain $chain $ports flops [flop_count $members]"
  foreach member $members {
    puts $chains_out "  [join $member { }]"
  }
}
close $chains_out

# Legalization of the new cells, with every B0 cell locked
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
check_placement -verbose

# Do-not-touch back on the B0 objects that had it, and on the new registers, which are clock sinks
foreach name $kept_insts {
  [find_inst $block $name] setDoNotTouch 1
}
foreach name $eco_registers {
  [find_inst $block $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [find_net $block $name] setDoNotTouch 1
}

# Changes against B0
set changes [open $flow_dir/reports/eco_c0_edit.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $changes [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {name master} $removed_masters {
  puts $changes "removed $name $master"
}
foreach entry $clock_joins {
  puts $changes [format "clock %s %s %.1f" {*}$entry]
}
foreach entry $scan_joins {
  puts $changes [format "scan %s chain %s %.1f" {*}$entry]
}
dict for {name value} $touched {
  puts $changes "net $name"
}
close $changes
puts "eco: [llength $new_insts] cells added, [dict size $removed_masters] removed, [dict size $touched] nets touched"

set touched_list [open $flow_dir/reports/eco_c0_touched.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $touched_list [list $name]
  }
}
close $touched_list

write_db $flow_dir/edit.odb
write_verilog $flow_dir/edit.v
