# Macro clock gates off the clock while the trees are built
#
# The tree builder must see neither the macro clock pins nor their gates: the pins sit behind gate
# and buffer, so the stage's own hook-up would find no tree behind them. The gates are therefore
# taken off their clock net and the pins off their buffers here, and the level hangs each gate on
# the built tree once the stage has ended (cts_after.tcl).
set lp_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  set gated_net [[$inst findITerm A] getNet]
  set pin_net [[$inst findITerm Y] getNet]
  set gate {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "lp: [$inst getName] is not behind a clock gate"
  }
  set pins {}
  $pin_net setDoNotTouch 0
  foreach iterm [$pin_net getITerms] {
    if {[[$iterm getInst] getName] eq [$inst getName]} continue
    lappend pins $iterm
    $iterm disconnect
  }
  set clock_net [[$gate findITerm CLK] getNet]
  lappend lp_gates [list $gate [$clock_net getName] $inst $pin_net $pins]
  $gate setDoNotTouch 0
  [$gate findITerm CLK] disconnect
  $gate setDoNotTouch 1
}
if {[llength $lp_gates] != $lp_macro_clock_pins} {
  error "lp: [llength $lp_gates] macro clock gates, not $lp_macro_clock_pins"
}
puts "lp: [llength $lp_gates] macro clock gates and their pins taken off the clock"
