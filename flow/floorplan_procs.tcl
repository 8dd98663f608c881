# Floorplan procedures shared by every outline

# Cell and macro area, each flop counted as the scan flop that replaces it
proc scan_cell_area {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  list $cell_area $macro_area
}

# Macros by master and instance name: base banks {bank inst}, tagged banks {table bank inst} and
# queue words {word inst}
proc macros_by_kind {} {
  set found [dict create base_banks {} tagged_banks {} queue_words {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    switch [$master getName] {
      fakeram7_128x64 {
        regexp {u_bank([01])} $name -> bank
        dict lappend found base_banks [list $bank $inst]
      }
      fakeram_256x64 {
        regexp {gen_tag\\?\[([0-9]+)\\?\].*u_bank([01])} $name -> table bank
        dict lappend found tagged_banks [list $table $bank $inst]
      }
      fakeregfile_128x64 {
        regexp {u_word\\?\[([0-9])\\?\]} $name -> word
        dict lappend found queue_words [list $word $inst]
      }
    }
  }
  return $found
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macros facing west are placed so that the M5 tracks cross their pins as they cross those of the
# mirrored macros facing east: one track 0.028 um outside the edge, where the router drops its
# via, and none between a pin and the macro's supply rails 0.048 um inside the edge. With a track
# over the middle of the pins, the vias reached those rails (over 600 shorts at A0's queue tile).
proc beside_m5_track {x} {
  set pitch 0.048
  set phase 0.040
  set steps [expr {ceil(($x - $phase) / $pitch - 1e-6)}]
  expr {round(($steps * $pitch + $phase) * 1000) / 1000.0}
}

# Keep-outs: rows stop a halo short of every macro, no row piece is left too short to tap, and a
# blockage over each halo keeps global placement out of it too
proc macro_keep_outs {halo_x halo_y min_row_width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
      [expr {max([$box xMin] - $halo_x * $dbu, [$core xMin]) / double($dbu)}] \
      [expr {max([$box yMin] - $halo_y * $dbu, [$core yMin]) / double($dbu)}] \
      [expr {min([$box xMax] + $halo_x * $dbu, [$core xMax]) / double($dbu)}] \
      [expr {min([$box yMax] + $halo_y * $dbu, [$core yMax]) / double($dbu)}]]
  }
}

# Pins

# Nearest track of the layer, along x or y
proc track_of {layer_name coordinate direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set lines [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set line [expr {$origin + round(($coordinate * $dbu - $origin) / double($step)) * $step}]
  expr {$line / double($dbu)}
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Wanted places, evenly over a span in the given order
proc along {names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set wanted {}
  set index 0
  foreach name $names {
    lappend wanted [list $name [expr {$low + ($index + 0.5) * $step}]]
    incr index
  }
  return $wanted
}

# Spreads pins at no less than the pitch around their wanted places, in order, within the edge.
proc spread {wanted pitch low high} {
  set wanted [lsort -real -index 1 $wanted]
  set placed {}
  set last [expr {$low - $pitch}]
  foreach entry $wanted {
    lassign $entry name at
    set last [expr {max($at, $last + $pitch)}]
    lappend placed [list $name $last]
  }
  set overflow [expr {$last - $high}]
  if {$overflow > 0} {
    set placed [lmap entry $placed { list [lindex $entry 0] [expr {[lindex $entry 1] - $overflow}] }]
  }
  if {[lindex $placed 0 1] < $low} {
    error "pins: [llength $wanted] pins do not fit between $low and $high um"
  }
  return $placed
}

# Spans along the west edge beside macros flush with it, where only M6 is open
proc west_flush_spans {core_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && abs([[$inst getBBox] xMin] / double($dbu) - $core_x) < 0.001} {
      lappend spans [list [expr {[[$inst getBBox] yMin] / double($dbu) - $halo_y}] \
        [expr {[[$inst getBBox] yMax] / double($dbu) + $halo_y}]]
    }
  }
  return $spans
}
