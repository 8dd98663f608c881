# Landing checks on the placed and stitched design: constraints, macros and supplies
set corners {SS}
set database $::env(FLOW_DIR)/stitch.odb
source flow/open.tcl
set failures {}

# Constraints that name nothing: every query of the SDC is watched while it is read
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/flow.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename sdc_$query $query
}
foreach entry $unmatched {
  lappend failures "constraint matches nothing: $entry"
}

# Unconstrained endpoints and other gaps in the constraints
with_output_to_variable gaps {check_setup -verbose}
if {[string trim $gaps] ne ""} {
  lappend failures "check_setup:\n$gaps"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
set expected [expr {2 * $::env(NUM_TABLES) + 6}]
if {[llength $macros] != $expected} {
  lappend failures "[llength $macros] macros placed, $expected expected"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] name_a a
    lassign [lindex $macros $j] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}

# Supplies: every shape of each net joined to the grid, and every supply pin on its net. The cells
# are not legalized yet, so the grid is checked as at the floorplan, with the macros' pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "checks: constraints, macros and supplies pass"
