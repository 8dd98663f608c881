# Worst setup paths by class at SS, and hold at FF, on one stage's database, for closure at a new clock
#
# Classes: a lane's compare-and-merge (the pending-update buffer's slots and the lane's input queue,
# to the slots), the retire pairing compare (u_retire.open_id to the slot flags), request fanout from
# the training unit (its registers to any register or macro), the read-data merge (SRAM outputs to
# registers), and the port paths. For ports the block's own delay is given beside the slack, with the
# share of the period that the constraints leave it, taken as that share less the slack.
set stage $::env(PATHS_STAGE)
set corners {SS FF}
set database $::env(FLOW_DIR)/$stage.odb
source flow/open.tcl
if {$stage in {cts postcts groute droute final}} {
  set ::clock_tree_built 1
}
read_sdc constraints/flow.sdc
if {$stage in {cts postcts groute droute final}} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $flow_dir/final.spef
} elseif {$stage in {groute droute}} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -global_routing
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
}

set block [ord::get_db_block]
proc register_pins {pattern kind} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master]} continue
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set name [get_full_name $pin]
      if {$kind eq "from" && [regexp {/CLK$} $name]} { lappend pins $pin }
      if {$kind eq "to" && [regexp {/(D|ENA)$} $name]} { lappend pins $pin }
    }
  }
  if {![llength $pins]} {
    error "path classes: no register pins for $pattern"
  }
  return $pins
}
proc macro_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name =~ *clk*"]
  }
  return $pins
}

set out [open $flow_dir/reports/${stage}_path_classes.txt w]
proc show {title ends {budget {}}} {
  if {![llength $ends]} {
    error "path classes: no path for $title"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  set line [format "%-44s slack %7.1f ps" $title $slack]
  if {$budget ne ""} {
    append line [format ", block delay %6.1f of %4.0f ps" [expr {$budget - $slack}] $budget]
  }
  append line "  $from -> $to"
  puts $::out $line
  puts $line
}
proc worst {args} {
  return [find_timing_paths -corner SS -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
}

set lane_from [register_pins {u_lane[^.]*\.(u_pub|gen_queue)} from]
set lane_to [register_pins {u_lane.*\.u_pub\.} to]
show "lane compare-and-merge" [worst -from $lane_from -to $lane_to]
show "retire pairing compare" [worst -from [register_pins {^u_retire\.open_id} from] -to [register_pins {^u_retire\.slot_(miss|taken)} to]]
show "request fanout from the training unit" [worst -from [register_pins {^u_train\.} from]]
show "read-data merge (SRAM outputs)" [worst -from [macro_clock_pins]]
show "any register to register" [worst -from [all_registers -clock_pins] -to [all_registers -data_pins]]

# Port paths against the block's share of the period: 1000 - 650 - 35 = 315 ps for a retire input,
# 1000 - 530 - 35 = 435 ps for a fetch input and 1000 - 470 - 35 = 495 ps for a fetch output at the
# grade; the shares follow the period read from the constraints.
set period [get_property [get_clocks clk] period]
set setup_margin 35
proc input_share {delay} { return [expr {$::period - $delay - $::setup_margin}] }
set gate_ena [get_pins -quiet u_retire.u_gate_record.u_cell/ENA]
if {![llength $gate_ena]} {
  error "path classes: no retire clock-gate enable u_retire.u_gate_record.u_cell/ENA"
}
show "ret_valid to the retire clock-gate enable" [worst -from [get_ports ret_valid*] -to $gate_ena] [input_share 650]
show "any ret_ input" [worst -from [get_ports ret_* -filter "direction == input"]] [input_share 650]
show "md_valid, rdr_valid to the md_ready flop" [worst -from [get_ports {md_valid rdr_valid}] -to [register_pins {^u_mdq\.md_ready} to]] [input_share 530]
show "any fetch input" [worst -from [get_ports {md_* pred_* rdr_*} -filter "direction == input"]] [input_share 530]
show "ret_ready output" [worst -to [get_ports ret_ready]] [expr {$period - 650 - $setup_margin}]
show "any fetch output" [worst -to [get_ports {md_* pred_* rdr_*} -filter "direction == output"]] [expr {$period - 470 - $setup_margin}]

# Hold at the fast corner, before any repair when the stage is place
set hold_ends [find_timing_paths -corner FF -path_delay min -group_path_count 100000 -slack_max 0]
set line [format "FF hold: worst slack %.1f ps, %d ends under 0, TNS %.1f ps" [worst_slack -min -corner FF] \
  [llength $hold_ends] [total_negative_slack -min -corner FF]]
puts $out $line
puts $line
close $out
