# Capacity and usage of every gcell of a global-routed database, as CSV for scripts/congestion_map.py
#
#   CONGESTION_DB=build/flow_compact/groute.odb CONGESTION_CSV=build/congestion/compact.csv \
#     $(PNR) -exit scripts/congestion_map.tcl
proc fail {message} {
  if {[info exists ::out]} {
    close $::out
    file delete $::env(CONGESTION_CSV)
  }
  puts stderr "congestion_map: $message"
  exit 1
}

foreach name {CONGESTION_DB CONGESTION_CSV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(CONGESTION_DB)
if {![file isfile $database]} {
  fail "no database $database"
}
read_db $database

# Grid
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$database holds no block"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
  fail "$database has no gcell grid, so it was not global-routed"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
if {[llength $grid_x] == 0 || [llength $grid_y] == 0} {
  fail "the gcell grid of $database is empty ([llength $grid_x] x [llength $grid_y])"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Routing layers
set tech [[ord::get_db] getTech]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    fail "no routing layer $name in the technology"
  }
  lappend layers $layer
}

set out [open $::env(CONGESTION_CSV) w]
puts $out "# database,$database"
puts $out "# die,[um [$die xMin]],[um [$die yMin]],[um [$die xMax]],[um [$die yMax]]"
puts $out "# grid,[llength $grid_x],[llength $grid_y]"
foreach layer $layers {
  puts $out "# layer,[$layer getName],[$layer getDirection]"
}

# Macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[string first , $name] >= 0} {
    fail "macro name $name holds a comma"
  }
  set box [$inst getBBox]
  puts $out "# macro,$name,[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"

  # The router counts an obstruction as usage, so the map needs to know where the macros block a layer
  set transform [$inst getTransform]
  foreach obstruction [[$inst getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [lsearch -exact $layers $layer] < 0} {
      continue
    }
    set box [$obstruction getBox]
    $transform apply $box
    puts $out "# obstruction,$name,[$layer getName],[um [$box xMin]],[um [$box yMin]],[um [$box xMax]],[um [$box yMax]]"
  }
}

# Gcells
set header {x0 y0 x1 y1}
foreach layer $layers {
  lappend header [$layer getName]_capacity [$layer getName]_usage
}
puts $out [join $header ,]

# A gcell spans from its own grid line to the next one, and the last one to the die edge
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
set total_capacity 0
for {set i 0} {$i < $columns} {incr i} {
  set x0 [um [lindex $grid_x $i]]
  set x1 [um [lindex $grid_x [expr {$i + 1}]]]
  for {set j 0} {$j < $rows} {incr j} {
    set fields [list $x0 [um [lindex $grid_y $j]] $x1 [um [lindex $grid_y [expr {$j + 1}]]]]
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      lappend fields [format %g $capacity] [format %g [$grid getUsage $layer $i $j]]
      set total_capacity [expr {$total_capacity + $capacity}]
    }
    puts $out [join $fields ,]
  }
}

if {$total_capacity <= 0} {
  fail "the gcell grid of $database holds no capacity"
}
close $out
puts "congestion_map: $columns x $rows gcells of $database written to $::env(CONGESTION_CSV)"
