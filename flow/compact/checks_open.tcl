# Spare flops in the landing checks
#
# The spare flops have their clock pins tied low on purpose, so the report of unclocked registers
# leaves out exactly those pins, each named, and keeps every other line of the constraint gaps.
rename check_setup compact_a0_check_setup
proc check_setup {args} {
  with_output_to_variable report {compact_a0_check_setup {*}$args}
  set kept {}
  set spare_pins 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*spare_c[0-9]+_flop[0-9]+/CLK\s*$} $line]} {
      incr spare_pins
      continue
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  if {[regexp {There are ([0-9]+) unclocked register/latch pins\.} $text -> count]} {
    if {$count == $spare_pins} {
      regsub {Warning: There are [0-9]+ unclocked register/latch pins\.\n?} $text {} text
    } else {
      regsub {There are [0-9]+ unclocked} $text "There are [expr {$count - $spare_pins}] unclocked" text
    }
  } elseif {$spare_pins} {
    error "compact: $spare_pins spare flop clock pins listed without their heading"
  }
  set ::compact_spare_clock_pins $spare_pins
  if {[string trim $text] ne ""} {
    sta::report_line $text
  }
}
