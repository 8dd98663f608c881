# Clock insertion delay, skew and transition over every sink, at one corner
#
# Reads a DEF with the kit's views and, where given, the SPEF of the corner. The sinks are the clock pins
# of every register and latch and of every SRAM. Insertion is the latest arrival of the rising clock
# edge at a sink, with the constraints' derates, from the clock port; skew is the spread of those
# arrivals over the sinks of one clock; transition is the largest slew at any pin of the clock network.
#
#   openroad -exit -no_init scripts/check_clock_tree.tcl
# One corner a session, as sign-off times them.
#
#   CLOCK_CORNER    SS, TT or FF
#   CLOCK_DEF       the placed or routed DEF
#   CLOCK_SPEF      optional SPEF of that corner
#   CLOCK_REPORT    the report to write
set insertion_limit 350.0
set skew_limit 80.0
set transition_limit 80.0
set clocks {clk apb_clk}

proc fail {message} {
  puts "check_clock_tree: cannot check: $message"
  exit 2
}

foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_REPORT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
  fail "corner $corner is not SS, TT or FF"
}
if {![file exists $def]} {
  fail "$def is missing"
}

# Views
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_def $def
} message]} {
  fail "reading the views and $def: $message"
}

# Constraints as sign-off reads them once the tree is built
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail "reading constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]

# Parasitics: extracted where given, else estimated from placement with the clock wires on M6 and M5
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set spef $::env(CLOCK_SPEF)
  if {![file exists $spef]} {
    fail "$spef is missing"
  }
  if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
  }
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layers {M6 M5}
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sinks by clock: register and latch clock pins, and SRAM clock pins
set sinks [dict create]
foreach clock $clocks {
  dict set sinks $clock {}
}
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    set name [get_property $clock name]
    if {[dict exists $sinks $name]} {
      dict lappend sinks $name $pin
    }
  }
}
set block [ord::get_db_block]
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    incr macro_pins
    if {[lsearch -exact [lmap known [concat {*}[dict values $sinks]] { get_full_name $known }] [get_full_name $pin]] >= 0} continue
    set pin_clocks [get_property $pin clocks]
    if {![llength $pin_clocks]} {
      fail "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] sees no clock"
    }
    foreach clock $pin_clocks {
      dict lappend sinks [get_property $clock name] $pin
    }
  }
}
if {$macro_pins == 0} {
  fail "no SRAM clock pins found in $def"
}

# Latest arrival at each sink and largest slew on the clock network
set misses {}
set lines {}
set arrivals {}
foreach clock $clocks {
  set pins [dict get $sinks $clock]
  if {![llength $pins]} {
    fail "clock $clock has no sinks"
  }
  set earliest 1e30
  set latest -1e30
  set latest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals [list $clock [get_full_name $pin] $arrival]
    if {![string is double -strict $arrival] || $arrival < -1e20} {
      fail "no arrival at [get_full_name $pin] for $clock"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  set skew [expr {$latest - $earliest}]
  if {$latest > $insertion_limit} {
    lappend misses [format "%s insertion %.1f ps over %.0f at %s" $clock $latest $insertion_limit $latest_pin]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit]
  }
  lappend lines [format "%-8s %-6s %6d %10.1f %10.1f %10.1f  %s" $clock $corner [llength $pins] $earliest $latest $skew $latest_pin]
}

# The clock network, traced from the sinks back to the clock ports through every cell whose input
# carries a clock
set slew 0.0
set slew_pin ""
set network_pins 0
set pending {}
foreach pin [concat {*}[dict values $sinks]] {
  lappend pending [get_nets -of_objects $pin]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "" || [dict exists $seen [get_full_name $net]]} continue
  dict set seen [get_full_name $net] 1
  foreach pin [get_pins -quiet -of_objects $net] {
    incr network_pins
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value > $slew} {
        set slew $value
        set slew_pin [get_full_name $pin]
      }
    }
    if {[get_property $pin direction] ne "output"} continue
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        incr network_pins
        lappend pending [get_nets -quiet -of_objects $input]
      }
    }
  }
}
if {$network_pins == 0} {
  fail "no clock network found"
}
if {$slew > $transition_limit} {
  lappend misses [format "clock transition %.1f ps over %.0f at %s" $slew $transition_limit $slew_pin]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree at $corner, parasitics $parasitics, $macro_pins SRAM clock pins among the sinks"
puts $report [format "%-8s %-6s %6s %10s %10s %10s  %s" clock corner sinks "min (ps)" "max (ps)" "skew (ps)" "latest sink"]
foreach line $lines {
  puts $report $line
}
puts $report [format "largest clock transition %.1f ps at %s, over %d pins" $slew $slew_pin $network_pins]
foreach miss $misses {
  puts $report "MISS $miss"
}
puts $report "\nArrival at each sink (ps)"
foreach entry [lsort -real -decreasing -index 2 $arrivals] {
  puts $report [format "%-8s %8.1f  %s" [lindex $entry 0] [lindex $entry 2] [lindex $entry 1]]
}
puts $report [expr {[llength $misses] ? "FAIL" : "PASS"}]
close $report
set report [open $::env(CLOCK_REPORT)]
puts [join [lrange [split [read $report] \n] 0 [expr {[llength $lines] + [llength $misses] + 3}]] \n]
close $report
exit [expr {[llength $misses] ? 1 : 0}]
