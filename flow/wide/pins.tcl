# Pins of the wide outline
#
# South edge: pred_ pins below the lane channel of their table, md_ and rdr_ below the queue column
# (their outputs below the first table's lane channel).
# North edge: ret_ pins and clk above the strip between the queue column and the base tile.
# West edge: the APB and both resets beside btq_apb at the north end, scan and test below them.
# No pin on the east edge.

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# South edge. The pred_ pins stand below the lane channel of their column, where their output buffers
# are placed: spread over the whole column, the outer pins of the first table lay 10 um from their
# buffers along the south margin, which the weakest output buffers drove at 130 ps.
set south {}

# Below the queue column the outputs of md_ and rdr_ join the first table's pins below its lane
# channel, where their buffers stand, and the inputs fill the spans below the banks on either side.
set queue_inputs {}
set queue_outputs {}
foreach name [concat [port_names md_*] [port_names rdr_*]] {
  if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
    lappend queue_outputs $name
  } else {
    lappend queue_inputs $name
  }
}
lassign [lindex $channel_span 0] channel_west channel_east
set west_share [expr {round([llength $queue_inputs] * ($channel_west - [lindex $queue_span 0]) / \
  ($channel_west - [lindex $queue_span 0] + [lindex $queue_span 1] - $channel_east))}]

# The split moves to the nearest bus boundary, so that no bus is broken by the outputs.
set boundaries {}
for {set index 1} {$index < [llength $queue_inputs]} {incr index} {
  if {[regsub {\[\d+\]$} [lindex $queue_inputs $index] {}] ne [regsub {\[\d+\]$} [lindex $queue_inputs $index-1] {}]} {
    lappend boundaries $index
  }
}
set nearest [lindex $boundaries 0]
foreach boundary $boundaries {
  if {abs($boundary - $west_share) < abs($nearest - $west_share)} {
    set nearest $boundary
  }
}
set west_share $nearest
lappend south {*}[along [lrange $queue_inputs 0 [expr {$west_share - 1}]] [lindex $queue_span 0] $channel_west]
lappend south {*}[along [lrange $queue_inputs $west_share end] $channel_east [lindex $queue_span 1]]
lappend south {*}[along $queue_outputs $channel_west $channel_east]
for {set table 1} {$table <= $table_count} {incr table} {
  set names {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend names "pred_idx\[[expr {9 * ($table - 1) + $bit}]\]"
  }
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend names "pred_row\[[expr {64 * ($table - 1) + $bit}]\]"
  }
  lappend south {*}[along $names {*}[lindex $channel_span [dict get $tile_column $table]]]
}
lappend south {*}[along [concat [port_names pred_base_idx*] [port_names pred_base_row*]] {*}[lindex $channel_span $base_column]]
set middle [expr {$die_width / 2}]
lappend south {*}[along {pred_valid pred_rsp_valid} [expr {$middle - 1}] [expr {$middle + 1}]]
set index 0
foreach entry [spread $south $wide_pin_pitch_south 1.0 [expr {$die_width - 1.0}]] {
  lassign $entry name x
  set layer [lindex $wide_pin_layers_long [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list [track_of $layer $x x] 0] -force_to_die_boundary
  incr index
}

# North edge, clk in the middle of the retire pins
set strip_middle [expr {([lindex $queue_span 1] + $base_bank0_x) / 2}]
set retire [port_names ret_*]
set half [expr {[llength $retire] / 2}]
set north [along [lrange $retire 0 [expr {$half - 1}]] \
  [expr {$strip_middle - 1.0 - $half * $wide_pin_pitch_north}] [expr {$strip_middle - 1.0}]]
lappend north {*}[along [lrange $retire $half end] \
  [expr {$strip_middle + 1.0}] [expr {$strip_middle + 1.0 + ([llength $retire] - $half) * $wide_pin_pitch_north}]]
set index 0
foreach entry [spread $north $wide_pin_pitch_north 1.0 [expr {$die_width - 1.0}]] {
  lassign $entry name x
  set layer [lindex $wide_pin_layers_long [expr {$index % 2}]]
  place_pin -pin_name $name -layer $layer -location [list [track_of $layer $x x] $die_height] -force_to_die_boundary
  incr index
}
place_pin -pin_name clk -layer M7 -location [list [track_of M7 $strip_middle x] $die_height] -force_to_die_boundary

# West edge. Beside a macro flush with the edge only M6 is open.
set apb [concat rst_n apb_rst_n apb_clk [port_names apb_p*]]
set test [concat [port_names scan_in*] scan_en test_mode [port_names scan_out*]]
set apb_top [expr {$die_height - 1.0}]
set west [along $apb [expr {$apb_top - [llength $apb] * $wide_pin_pitch_west}] $apb_top]
set test_middle [expr {$die_height / 3}]
lappend west {*}[along $test [expr {$test_middle - [llength $test] * $wide_pin_pitch_west / 2}] \
  [expr {$test_middle + [llength $test] * $wide_pin_pitch_west / 2}]]
set flush_spans [west_flush_spans $core_x $macro_halo_y]
set index 0
foreach entry [spread $west $wide_pin_pitch_west 1.0 [expr {$die_height - 1.0}]] {
  lassign $entry name y
  set layer [lindex $wide_pin_layers_west [expr {$index % 2}]]
  foreach span $flush_spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      set layer M6
    }
  }
  place_pin -pin_name $name -layer $layer -location [list 0 [track_of $layer $y y]] -force_to_die_boundary
  incr index
}
