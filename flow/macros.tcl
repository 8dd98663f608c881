# Macro placement
#
# Each table is a tile of its two banks around a lane channel: bank 0 mirrored (MY) with its pins
# facing east, bank 1 unmirrored with its pins facing west. The tiles stand in two columns against
# the west edge from the south, the base tile first. The four queue macros form a tile of the same
# kind in the north-west corner.

set macros [macros_by_kind]
foreach kind {base_banks tagged_banks queue_words} {
  set $kind [dict get $macros $kind]
}
set table_count [expr {[llength $tagged_banks] / 2}]
if {[llength $base_banks] != 2 || [llength $queue_words] != 4 || $table_count < 5 || $table_count > 7} {
  error "macros: found [llength $base_banks] base banks, [llength $tagged_banks] tagged banks and [llength $queue_words] queue words"
}
puts "macros: $table_count tagged tables, base table and queue found"

lassign [master_size [lindex $tagged_banks 0 2]] bank_width tagged_height
lassign [master_size [lindex $base_banks 0 1]] - base_height
lassign [master_size [lindex $queue_words 0 1]] word_width word_height

# Macro rows start on a multiple of the M4 pitch, so that every macro pin lies on an M4 track.
set m4_pitch 0.048
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {ceil([$core yMin] / double($dbu) / $m4_pitch - 1e-6) * $m4_pitch}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Lane channels widen to take up a strip east of the field that would be too narrow for tapped rows.
set channel $lane_channel
set strip [expr {$core_right - $core_x - 4 * $bank_width - 2 * $channel}]
if {$strip < 0} {
  error "macros: the core is [expr {-$strip}] um too narrow for two tile columns"
}
if {$strip < $min_row_width + $macro_halo_x} {
  set channel [expr {floor(($core_right - $core_x - 4 * $bank_width) / 2 / $site_width) * $site_width}]
}
puts [format "macros: lane channels %.3f um wide" $channel]

set west_bank0_x $core_x
set west_bank1_x [beside_m5_track [expr {$core_x + $bank_width + $channel}]]
set east_bank0_x [expr {$west_bank1_x + $bank_width}]
set east_bank1_x [beside_m5_track [expr {$east_bank0_x + $bank_width + $channel}]]

# Tile spans along the west edge, for the pins
set tile_span [dict create]

# Base tile at the foot of the west column
foreach entry $base_banks {
  lassign $entry bank inst
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_bank0_x $core_y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $west_bank1_x $core_y] -orientation R0
  }
}
dict set tile_span base [list $core_y [expr {$core_y + $base_height}]]

# Tagged tiles: the lower half of the tables above the base tile, the rest in the east column.
# Macros in a column stand a small gap apart, since the lowest pin of a macro lies too close to the
# obstruction of one that abuts it from below.
set west_tables [expr {$table_count / 2}]
set tagged_step [expr {$tagged_height + $macro_stack_gap}]
foreach entry [lsort -integer -index 0 $tagged_banks] {
  lassign $entry table bank inst
  if {$table <= $west_tables} {
    set y [expr {$core_y + $base_height + $macro_stack_gap + ($table - 1) * $tagged_step}]
    set x [expr {$bank == 0 ? $west_bank0_x : $west_bank1_x}]
  } else {
    set y [expr {$core_y + ($table - $west_tables - 1) * $tagged_step}]
    set x [expr {$bank == 0 ? $east_bank0_x : $east_bank1_x}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$bank == 0 ? "MY" : "R0"}]
  dict set tile_span $table [list $y [expr {$y + $tagged_height}]]
}
set field_top [tcl::mathfunc::max {*}[lmap span [dict values $tile_span] { lindex $span 1 }]]

# Queue tile flush with the north-west corner: words 0 and 1 mirrored on the west side of its channel
set queue_top [expr {floor($core_top / $m4_pitch + 1e-6) * $m4_pitch}]
set queue_bottom [expr {$queue_top - 2 * $word_height - $macro_stack_gap}]
set queue_east_x [beside_m5_track [expr {$core_x + $word_width + $queue_channel}]]
foreach entry $queue_words {
  lassign $entry word inst
  set y [expr {$word % 2 == 0 ? $queue_top - $word_height : $queue_bottom}]
  if {$word < 2} {
    place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $queue_east_x $y] -orientation R0
  }
}
dict set tile_span queue [list $queue_bottom $queue_top]

# Macros stay where they are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
