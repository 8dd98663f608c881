# B0 timing ECO on the routed A0 database: slew and hold repair by sizing and buffering
set corners {SS FF}
set database $::env(ECO_START)/final.odb
source flow/open.tcl
file mkdir $flow_dir/reports
set block [ord::get_db_block]
set start_spef $::env(ECO_START)/final.spef

# B0 constraints, with the A0 parasitics read for each corner
set ::clock_tree_built 1
read_sdc constraints/flow_b0.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $start_spef
}

# Starting figures and the A0 cells, fill aside
set summary [open $flow_dir/reports/eco_b0_summary.txt w]
proc record {summary step} {
  set slew_misses [sta::max_slew_violation_count]
  set line [format "%s: SS setup %.1f ps, FF hold %.1f ps, SS hold %.1f ps, slew misses %d, worst slew slack %.1f ps" $step \
    [worst_slack -max -corner SS] [worst_slack -min -corner FF] [worst_slack -min -corner SS] $slew_misses \
    [sta::max_slew_check_slack]]
  puts $summary $line
  puts $line
}
record $summary start

set start_cells [dict create]
set start_count 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {$type ne "CORE_WELLTAP"} {
    incr start_count
  }
}

# Frozen objects
#
# Every cell on a clock net, tree buffers, clock gates and sinks alike, and every macro is kept from
# sizing and removal, and the clock nets from buffering, so that the tree stays as A0 built it.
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

# Repair inside an incremental routing session
#
# Every A0 cell is locked from here to legalization. Repair otherwise shifts neighbours, registers
# among them, by a site or two to make room for its buffers.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental

# Slew first, with a margin for the new nets, which have no extracted parasitics until the end
#
# Nearly every slew miss is an A0 hold buffer driving an SRAM data pin. The hold buffers keep their
# size here, so that their nets get a buffer and keep their delay. Resized to buffers, they lost
# 12 ps of hold at FF and took 1,858 new hold buffers to win it back.
set_dont_use $dont_use_cells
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

# Hold with the delay cells freed, then the slew of what hold repair added. Options of the
# router's own come from ECO_HOLD_ARGS: they keep repair to the ends under the margin, since by
# default it also pads ends that meet it narrowly, which took 1,449 buffers for 8 ends.
set eco_hold_margin 6
set eco_hold_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_gate_cloning {*}$eco_hold_args
record $summary "after hold repair"
repair_design -slew_margin $eco_slew_margin
record $summary "after second slew repair"

# Legalize the new and resized cells, with the rest still locked
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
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

# Counts against A0, and the nets whose pins changed or moved
set added 0
set resized 0
set moved 0
set touched [dict create]
set changes [open $flow_dir/reports/eco_b0_changes.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location
    set changed 0
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
      set changed 1
      puts $changes "resized $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      set changed 1
      puts $changes "moved $name $location [$inst getLocation]"
    }
    if {!$changed} continue
  } else {
    incr added
    puts $changes "added $name [[$inst getMaster] getName]"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    puts $changes "removed $name [lindex $entry 0]"
  }
}
close $changes
set line [format "instances: %d placed cells at start, %d added (%.2f%%), %d moved (%.2f%%), %d resized, %d removed; %d nets rerouted" \
  $start_count $added [expr {100.0 * $added / $start_count}] $moved [expr {100.0 * $moved / $start_count}] $resized $removed [dict size $touched]]
puts $summary $line
puts $line

# Incremental routing of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/reports/eco_b0_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Views, written before extraction as in the A0 flow
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Parasitics and the timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner $corners {
  read_spef -corner $corner $flow_dir/final.spef
}
record $summary "extracted after the ECO"
close $summary
set report_stage final
source flow/reports.tcl
