# Hand-off views of one level of the routed block, one kind of view a session
set step $::env(HANDOFF_STEP)
set handoff_dir $::env(HANDOFF_DIR)
set design oder_btq

if {$step eq "abstract"} {
  set corners {SS}
  set database $::env(FLOW_DIR)/final.odb
  source flow/open.tcl
  set_thread_count $::env(HANDOFF_THREADS)

  # The M9 straps, which are the block's supply pins and its only M9 metal, leave this session's
  # copy of the layout with their V8 vias before the abstract is written. M9 then carries the pins
  # without an obstruction, and the top keeps its M9 tracks between the straps. M1 to M8 are
  # blocked whole, M8 for the grid's own straps.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getName] eq "M9"} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

} elseif {$step eq "constraints"} {
  set mode $::env(HANDOFF_MODE)
  set corners {SS TT FF}
  set database $::env(FLOW_DIR)/final.odb
  source flow/open.tcl
  set_thread_count $::env(HANDOFF_THREADS)
  read_spef $flow_dir/final.spef

  # Port budgets against the mean clock arrival of the built tree, from the level's own mode
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $handoff_dir/${design}_$mode.sdc

} elseif {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  set corners [list $corner]
  set database $::env(FLOW_DIR)/final.odb
  source flow/open.tcl
  set_thread_count $::env(HANDOFF_THREADS)
  read_spef $flow_dir/final.spef

  # Functional constraints without port drivers
  #
  # The model reads the handed-off functional SDC less its set_driving_cell lines, so that no arc
  # carries the BUFx4 on a port, the clock port's included, which the top's own drivers replace.
  # set_drive 0 can't lift a driving cell (the tool keeps the cell and warns), and a reduced SDC
  # beside the others in constraints/ would become an input of every stage and rebuild the block.
  set source [open $handoff_dir/${design}_func.sdc]
  set constraints [split [read $source] \n]
  close $source
  set kept [lsearch -all -inline -not $constraints {set_driving_cell *}]
  if {[llength [lsearch -all $kept *set_driving_cell*]]} {
    error "a port driver in ${design}_func.sdc is not on a line of its own"
  }
  file mkdir $handoff_dir/work
  set reduced $handoff_dir/work/${design}_func_$corner.sdc
  set target [open $reduced w]
  puts $target [join $kept \n]
  close $target
  read_sdc $reduced

  # The SRAMs have typical views only, which serve every corner here with the constraints' 10%
  # derate, so the SRAM arcs inside each model are typical timing, not that of its corner.
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

} elseif {$step eq "check"} {
  # Every view against the routed DEF's ports, in the open tool
  set platform $::env(FLOW_HOME)/platforms/asap7
  set failures 0
  proc miss {message} {
    global failures
    puts "MISS $message"
    incr failures
  }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(FLOW_DIR)/final.def
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getSigType]
  }
  puts "design: [dict size $ports] ports"

  # Abstract, read back beside the kit's technology
  read_lef $handoff_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    miss "$design.lef defines no $design"
  } else {
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      miss "LEF size [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um is not the die's"
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      incr pins
      if {![dict exists $ports $name]} {
        miss "LEF pin $name is no port of the design"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {[dict get $ports $name] in {POWER GROUND}} {
        if {$layers ne "M9"} {
          miss "LEF supply pin $name is on $layers, not M9"
        }
      } elseif {[llength $layers] != 1 || ![regexp {^M[1-7]$} $layers]} {
        miss "LEF pin $name is on $layers, not one of M1 to M7"
      }
    }
    dict for {name type} $ports {
      if {[$master findMTerm $name] eq "NULL"} {
        miss "port $name has no LEF pin"
      }
    }
    set blocked [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      if {$layer ni $blocked} {
        miss "LEF has no obstruction on $layer"
      }
    }
    if {"M9" in $blocked} {
      miss "LEF obstructs M9 over the supply pins"
    }
    puts "LEF: $pins pins, obstructions on [join $blocked { }]"
  }

  # Timing models, each parsed and holding every port
  foreach corner {SS TT FF} {
    read_liberty $handoff_dir/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
      miss "${design}_$corner.lib has no cell $design"
      continue
    }
    set found [dict create]
    set ports_iterator [$cell liberty_port_iterator]
    while {[$ports_iterator has_next]} {
      set port [$ports_iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          dict set found [[$members next] name] 1
        }
        $members finish
      } else {
        dict set found [$port name] 1
      }
    }
    $ports_iterator finish
    dict for {name type} $ports {
      if {![dict exists $found $name]} {
        miss "${design}_$corner.lib lacks port $name"
      }
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {!$arcs} {
      miss "${design}_$corner.lib has no timing arcs"
    }
    puts "Liberty $corner: [dict size $found] pins, $arcs arc sets"
  }

  # Pin order
  set source [open $handoff_dir/${design}_pins.csv]
  set rows [lrange [split [string trim [read $source]] \n] 1 end]
  close $source
  set listed [dict create]
  foreach row $rows {
    set name [lindex [split $row ,] 0]
    if {![dict exists $ports $name]} {
      miss "pin order lists $name, which is no port"
    } elseif {[dict get $ports $name] ni {POWER GROUND} && [dict exists $listed $name]} {
      miss "pin order lists $name twice"
    }
    dict set listed $name 1
  }
  dict for {name type} $ports {
    if {![dict exists $listed $name]} {
      miss "pin order leaves out $name"
    }
  }
  puts "pin order: [llength $rows] rows for [dict size $listed] ports"

  if {$failures} {
    puts "FAIL: $failures misses"
    exit 1
  }
  puts PASS

} else {
  error "HANDOFF_STEP is $step, not abstract, constraints, model or check"
}
