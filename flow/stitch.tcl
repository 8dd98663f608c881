# Scan chains, stitched by location after the first global placement
#
# The die is cut into four bands of equal flop count from north to south, and each band into four
# regions from west to east, one chain a region. A chain runs down the west half of its region and
# back up the east half, so that it starts and ends toward the scan pins on the north edge. The
# scan flops have only QN, so every flop inverts the shifted data.
set corners {SS}
set database $::env(FLOW_DIR)/place.odb
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16
set band_count 4
set strip_height 5.4

# Clock domain of a net: the clock port behind clock gates and buffers
proc domain_of {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by domain and place
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [domain_of [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk apb_clk}} {
    error "stitch: [$inst getName] is clocked from '$domain', not from clk or apb_clk"
  }
  dict set domains [$inst getName] $domain
  lappend flops $inst
}
puts "stitch: [llength $flops] scan flops, [llength [lsearch -all [dict values $domains] apb_clk]] on apb_clk"

# Synchronizer first stages travel with their second stage, so that a first stage feeds only the
# next flop of its synchronizer and never ends a chain. The second stage is the other flop of the
# same synchronizer instance (q, or held in a reset synchronizer).
set partner [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*)\.meta\$} $name -> prefix]} continue
  set seconds {}
  foreach other $flops {
    set other_name [$other getName]
    if {[string first "$prefix." $other_name] == 0 && $other_name ne $name} {
      lappend seconds $other
    }
  }
  if {[llength $seconds] != 1} {
    error "stitch: [llength $seconds] second stages found beside $name"
  }
  dict set partner $name [lindex $seconds 0]
}
set followers [lmap second [dict values $partner] { $second getName }]

# Units: a flop, or a synchronizer pair, with its place and domain
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $followers} continue
  set members [list $inst]
  if {[dict exists $partner $name]} {
    lappend members [dict get $partner $name]
  }
  lassign [$inst getLocation] x y
  lappend units [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [dict get $domains $name] $members]
}

# Bands, then regions of equal flop count
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 3]]
  }
  return $count
}
proc split_even {units parts index} {
  set units [lsort -real -index $index $units]
  set total [flop_count $units]
  set groups {}
  set group {}
  set count 0
  set part 1
  foreach unit $units {
    lappend group $unit
    incr count [llength [lindex $unit 3]]
    if {$part < $parts && $count >= round($part * $total / double($parts))} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}
set regions {}
foreach band [lreverse [split_even $units $band_count 1]] {
  lappend regions {*}[split_even $band [expr {$chain_count / $band_count}] 0]
}

# Order within a region: down the west half and up the east half, in strips that alternate
# direction. Flops on apb_clk come first, then a lockup latch, then the flops on clk.
proc serpentine {units descending strip_height} {
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set strip [expr {int(floor($y / $strip_height))}]
    if {$descending} {
      set strip [expr {-$strip}]
    }
    set along [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $along $unit]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
set chains {}
foreach region $regions {
  set ordered {}
  foreach domain {apb_clk clk} {
    set part [lmap unit $region { if {[lindex $unit 2] eq $domain} { set unit } else continue }]
    if {![llength $part]} continue
    set halves [split_even $part 2 0]
    lappend ordered {*}[serpentine [lindex $halves 0] 1 $strip_height]
    if {[llength $halves] > 1} {
      lappend ordered {*}[serpentine [lindex $halves 1] 0 $strip_height]
    }
  }
  lappend chains $ordered
}

# Stitching
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report [open $flow_dir/reports/scan_chains.txt w]
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set domain ""
  set last ""
  set length 0
  set names {}
  foreach unit [lindex $chains $chain] {
    lassign $unit x y unit_domain members
    if {$domain ne "" && $unit_domain ne $domain} {
      # Lockup latch, open while the launching clock is low, so that the capturing domain sees the
      # data change half a cycle after the launching edge
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      lassign [$last getLocation] lx ly
      $lockup setLocation $lx $ly
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $net
      lappend names "lockup [$lockup getName] $domain"
      incr lockups
    }
    set domain $unit_domain
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      set last $flop
      lappend names "flop [$flop getName] $domain"
      incr length
    }
  }

  # The RTL ties scan_out low through an output buffer, which now takes the chain's last QN.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "stitch: scan_out\[$chain\] has no output buffer"
  }
  set buffer_input [$driver findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  lappend lengths $length
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $length"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
global_connect

# Every SI is driven by a scan port, a scan flop or a lockup latch
set loose 0
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  set fed 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        set fed 1
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        set fed 1
      }
    }
  }
  if {!$fed} {
    incr loose
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "stitch: %d chains of %d to %d flops (%.1f%% apart), %d lockup latches" $chain_count $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $longest}] $lockups]
if {$loose} {
  error "stitch: $loose scan flops have SI fed by something other than the chain"
}

write_db $flow_dir/stitch.odb
write_def $flow_dir/stitch.def
write_verilog $flow_dir/stitch.v
