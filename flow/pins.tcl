# Pin placement by interface
#
# West edge: pred_ pins beside the tile of their table, md_ and rdr_ beside the queue tile. East edge:
# ret_ pins at the north end. North edge: scan and test pins, both resets and the APB, with clk at
# the north-east corner. Where a macro is flush with the west edge, M4 is blocked there and the
# pins use M6 alone.

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# West edge groups
set west {}
lappend west {*}[along [concat [port_names md_*] [port_names rdr_*]] {*}[dict get $tile_span queue]]
lappend west {*}[along [concat [port_names pred_base_idx*] [port_names pred_base_row*]] {*}[dict get $tile_span base]]
for {set table 1} {$table <= $table_count} {incr table} {
  set names {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend names "pred_idx\[[expr {9 * ($table - 1) + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "pred_row\[[expr {64 * ($table - 1) + $bit}]\]"
  }
  lappend west {*}[along $names {*}[dict get $tile_span $table]]
}
set field_middle [expr {($core_y + $field_top) / 2}]
lappend west {*}[along {pred_valid pred_rsp_valid} [expr {$field_middle - 1}] [expr {$field_middle + 1}]]

# Spans beside macros flush with the west edge, where only M6 is open
set flush_spans [west_flush_spans $core_x $macro_halo_y]

set index 0
foreach entry [spread $west $pin_pitch 1.0 [expr {$die_height - 1.0}]] {
  lassign $entry name y
  set layer [lindex $pin_layers_west_east [expr {$index % 2}]]
  foreach span $flush_spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      set layer M6
    }
  }
  place_pin -pin_name $name -layer $layer -location [list 0 [track_of $layer $y y]] -force_to_die_boundary
  incr index
}

# East edge: retire at the north end
set retire_pitch 0.5
set retire [port_names ret_*]
set retire_top [expr {$die_height - 4.0}]
set index 0
foreach entry [spread [along $retire [expr {$retire_top - $retire_pitch * [llength $retire]}] $retire_top] $retire_pitch 1.0 $retire_top] {
  lassign $entry name y
  set layer [lindex $pin_layers_west_east [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list $die_width [track_of $layer $y y]] -force_to_die_boundary
  incr index
}

# North edge: scan and test in the middle, resets and the APB toward the east, clk at the corner
set north_pitch 0.5
set test [concat [port_names scan_in*] scan_en test_mode [port_names scan_out*]]
set apb [concat rst_n apb_rst_n apb_clk [port_names apb_p*]]
set test_middle [expr {0.45 * $die_width}]
set apb_middle [expr {0.75 * $die_width}]
set north {}
lappend north {*}[along $test [expr {$test_middle - $north_pitch * [llength $test] / 2}] [expr {$test_middle + $north_pitch * [llength $test] / 2}]]
lappend north {*}[along $apb [expr {$apb_middle - $north_pitch * [llength $apb] / 2}] [expr {$apb_middle + $north_pitch * [llength $apb] / 2}]]
set index 0
foreach entry [spread $north $north_pitch 1.0 [expr {$die_width - 4.0}]] {
  lassign $entry name x
  set layer [lindex $pin_layers_north [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list [track_of $layer $x x] $die_height] -force_to_die_boundary
  incr index
}
place_pin -pin_name clk -layer M7 -location [list [track_of M7 [expr {$die_width - 2.0}] x] $die_height] -force_to_die_boundary
