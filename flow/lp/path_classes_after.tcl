# Classes of the next base: the enables of the macro clock gates at SS, and hold at FF into the SRAM
# inputs, appended to the stage's report
set out [open $flow_dir/reports/${stage}_path_classes.txt a]
set gate_enables {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend gate_enables [get_pins [[$iterm getInst] getName]/ENA]
    }
  }
}
if {[llength $gate_enables] != $lp_macro_clock_pins} {
  error "path classes: [llength $gate_enables] macro clock gate enables, not $lp_macro_clock_pins"
}
show "macro clock-gate enables" [worst -to $gate_enables]

set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macro_inputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && name !~ *clk*"]
}
show "hold at FF into the SRAM inputs" \
  [find_timing_paths -corner FF -path_delay min -group_path_count 1 -sort_by_slack -to $macro_inputs]
close $out
