# C0 functional ECO, second stage: repair by sizing and buffering as in B0, incremental routing of
# every net whose pins changed, fill and views
set corners {SS FF}
set database $::env(FLOW_DIR)/edit.odb
source flow/open.tcl
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set start_spef $::env(ECO_START)/final.spef

# B0 constraints, with the B0 parasitics read for each corner. The new and rerouted nets have none
# until the end, so repair works with margins.
set ::clock_tree_built 1
read_sdc constraints/flow_b0.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start_spef
}

# Starting figures and the A0 cells, fill aside
set summary [open $flow_dir/reports/eco_c0_summary.txt w]
proc record {summary step} {
  set slew_misses [sta::max_slew_violation_count]
  set line [format "%s: SS setup %.1f ps, FF hold %.1f ps, SS hold %.1f ps, slew misses %d, worst slew slack %.1f ps" $step \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF] [worst_slack -min -corner SS] $slew_misses \
    [sta::max_slew_check_slack]]
  puts $summary $line
  puts $line
}
record $summary start

# The B0 cells, for the counts
set start_cells [dict create]
set start_count 0
set start_list [open $flow_dir/reports/b0_cells.txt r]
while {[gets $start_list line] >= 0} {
  lassign $line name master x y type
  dict set start_cells $name [list $master [list $x $y]]
  if {$type ne "CORE_WELLTAP"} {
    incr start_count
  }
}
close $start_list

# Frozen objects
#
# Every cell on a clock net, tree buffers, clock gates and sinks alike (the new registers too), and
# every macro is kept from sizing and removal, and the clock nets from buffering, so that the tree
# stays as B0 left it.
set clock_nets 0
set frozen_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr clock_nets
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
  if {[$inst isDoNotTouch]} {
    incr frozen_cells
  }
}
puts "frozen: $clock_nets clock nets, $frozen_cells cells on them and macros"

# Routing rounds
#
# The edit is routed first, so that repair sees the extracted wires of the new logic, which has none
# before. A round of repair by sizing and buffering on those parasitics follows, with its own
# incremental routing of the nets that it touched. Every cell is locked from repair to legalization,
# since repair otherwise shifts neighbours, registers among them, by a site or two.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_dont_use $dont_use_cells
lassign [split $signal_layers -] bottom_layer top_layer

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

proc changed_nets {block before touched_name} {
  upvar $touched_name touched
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
}

proc route_touched {block touched round} {
  global flow_dir bottom_layer top_layer
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/reports/eco_c0_drc_$round.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

proc extract {corners} {
  global flow_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/final.spef
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/final.spef
  }
}

# Round 0: the nets of the edit
set all_touched [dict create]
set touched [dict create]
set touched_list [open $flow_dir/reports/eco_c0_touched.txt r]
while {[gets $touched_list line] >= 0} {
  set net [$block findNet [lindex $line 0]]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
close $touched_list
global_route -start_incremental
route_touched $block $touched edit
set all_touched [dict merge $all_touched $touched]
extract $corners
record $summary "edit routed and extracted"

# Round 1: repair on the extracted layout. The B0 cells are locked; the new cells stay free, so that
# repair can size them and legalization can move them.
set before [snapshot $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# Slew first. The hold buffers keep their size here, as in B0, so that their nets get a buffer and
# keep their delay.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hold_cells && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend hold_buffers $inst
  }
}
set eco_slew_margin 10
repair_design -slew_margin $eco_slew_margin
foreach inst $hold_buffers {
  $inst setDoNotTouch 0
}
record $summary "after slew repair"

# Setup, by sizing (threshold swaps included) and buffering only
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -sequence {size vt_swap buffer}
record $summary "after setup repair"

# Hold with the delay cells freed, then the slew of what hold repair added. Options of the
# router's own come from ECO_HOLD_ARGS: they keep repair to the ends under the margin.
set eco_hold_margin 6
set eco_hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning {*}$eco_hold_args
set_dont_use $hold_cells
record $summary "after hold repair"
repair_design -slew_margin $eco_slew_margin
record $summary "after second slew repair"

# Legalize the new and resized cells, with the rest still locked
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set touched [dict create]
changed_nets $block $before touched
route_touched $block $touched repair
set all_touched [dict merge $all_touched $touched]

# Counts against B0
set added 0
set resized 0
set moved 0
set changes [open $flow_dir/reports/eco_c0_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      puts $changes "resized $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts $changes "moved $name $location [$inst getLocation]"
    }
  } else {
    incr added
    puts $changes "added $name [[$inst getMaster] getName]"
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts $changes "removed $name [lindex $entry 0]"
  }
}
dict for {name net} $all_touched {
  if {[$block findNet $name] ne "NULL"} {
    puts $changes "rerouted $name"
  }
}
close $changes
set line [format "instances against B0: %d placed cells, %d added (%.2f%%), %d moved (%.2f%%), %d resized, %d removed; %d nets rerouted" \
  $start_count $added [expr {100.0 * $added / $start_count}] $moved [expr {100.0 * $moved / $start_count}] $resized $removed [dict size $all_touched]]
puts $summary $line
puts $line

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Views, written before extraction as in the A0 flow
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Parasitics and the timing after the ECO
extract $corners
record $summary "extracted after the ECO"
close $summary
set report_stage final
source flow/reports.tcl
