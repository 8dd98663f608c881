# Macro arrangement of the wide outline
#
# A tile is a table's two banks around a lane channel: bank 0 mirrored (MY) with its pins facing
# east, bank 1 unmirrored with its pins facing west. Four tiles stand in the south row from the west
# and the remaining tables in the north row above the second and later columns. The queue column
# (two words on each side of its channel) stands on the first tile, and the base tile on the last
# column's upper table.

set macros [macros_by_kind]
foreach kind {base_banks tagged_banks queue_words} {
  set $kind [dict get $macros $kind]
}
set table_count [expr {[llength $tagged_banks] / 2}]
if {[llength $base_banks] != 2 || [llength $queue_words] != 4 || $table_count <= $wide_south_tiles || $table_count > 2 * $wide_south_tiles - 1} {
  error "wide: found [llength $base_banks] base banks, [llength $tagged_banks] tagged banks and [llength $queue_words] queue words"
}

lassign [master_size [lindex $tagged_banks 0 2]] bank_width tagged_height
lassign [master_size [lindex $base_banks 0 1]] - base_height
lassign [master_size [lindex $queue_words 0 1]] word_width word_height

# Macro rows on the M4 pitch, so that every macro pin lies on an M4 track
set m4_pitch 0.048
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {ceil([$core yMin] / double($dbu) / $m4_pitch - 1e-6) * $m4_pitch}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Tile columns, each bank 0 abutting the bank 1 west of it
set columns {}
set x $core_x
for {set column 0} {$column < $wide_south_tiles} {incr column} {
  set bank1_x [beside_m5_track [expr {$x + $bank_width + $wide_lane_channel}]]
  lappend columns [list $x $bank1_x]
  set x [expr {$bank1_x + $bank_width}]
}
if {$x > $core_right} {
  error [format "wide: the tile columns end at %.3f um, beyond the core's %.3f um" $x $core_right]
}

# Tagged tiles
set tagged_step [expr {$tagged_height + $macro_stack_gap}]
set north_y [expr {$core_y + $tagged_step}]
set tile_column [dict create]
foreach entry [lsort -integer -index 0 $tagged_banks] {
  lassign $entry table bank inst
  if {$table <= $wide_south_tiles} {
    set column [expr {$table - 1}]
    set y $core_y
  } else {
    set column [expr {$table - $wide_south_tiles}]
    set y $north_y
  }
  set x [lindex $columns $column $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$bank == 0 ? "MY" : "R0"}]
  dict set tile_column $table $column
}

# Queue column on the first tile, its east words clear of the north row's first tile
set queue_east_x [beside_m5_track [expr {$core_x + $word_width + $wide_queue_channel}]]
if {$queue_east_x + $word_width > [lindex $columns 1 0]} {
  error [format "wide: the queue column ends at %.3f um, over the tile at %.3f um" [expr {$queue_east_x + $word_width}] [lindex $columns 1 0]]
}
set queue_upper_y [expr {$north_y + $word_height + $macro_stack_gap}]
foreach entry $queue_words {
  lassign $entry word inst
  set y [expr {$word % 2 == 0 ? $queue_upper_y : $north_y}]
  if {$word < 2} {
    place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $queue_east_x $y] -orientation R0
  }
}

# Base tile on the last column. Its bank 0 keeps the derivative's offset from the west core edge
# modulo the phase step, since its pins lie elsewhere than a tagged bank's.
set base_column [expr {$wide_south_tiles - 1}]
set base_y [expr {$north_y + $tagged_step}]
set steps [expr {ceil(([lindex $columns $base_column 0] - $core_x) / $wide_phase_step - 1e-6)}]
set base_bank0_x [expr {round(($core_x + $steps * $wide_phase_step) * 1000) / 1000.0}]
set base_bank1_x [beside_m5_track [expr {$base_bank0_x + $bank_width + $wide_lane_channel}]]
if {$base_y + $base_height > $core_top} {
  error "wide: the base tile does not fit under the north edge"
}
foreach entry $base_banks {
  lassign $entry bank inst
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $base_bank0_x $base_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $base_bank1_x $base_y] -orientation R0
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Spans along the long edges, for the pins
set column_span [lmap column $columns { list [lindex $column 0] [expr {[lindex $column 1] + $bank_width}] }]
set channel_span [lmap column $columns { list [expr {[lindex $column 0] + $bank_width}] [lindex $column 1] }]
set queue_span [list $core_x [expr {$queue_east_x + $word_width}]]
puts [format "wide: %d tile columns from %.3f to %.3f um, queue column %.3f to %.3f um, base tile at %.3f and %.3f um" \
  [llength $columns] $core_x [lindex $column_span end 1] {*}$queue_span $base_bank0_x $base_bank1_x]
