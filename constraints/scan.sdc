# Scan paths between clk and apb_clk
#
# One chain starts at scan_in, which is timed against clk, runs through flops on apb_clk and passes
# a lockup latch into flops on clk. Those scan data pins shift only in shift mode, where both
# clocks come from the tester in step and the paths are timed as they are. In functional mode
# they are bounded like the other crossings, to one core clock period without the trees' latency.
set core_scan_pins [get_pins -quiet -of_objects [all_registers -clock clk -edge_triggered] -filter "name == SI"]
set apb_scan_pins [get_pins -quiet -of_objects [all_registers -clock apb_clk -edge_triggered] -filter "name == SI"]

# Before the scan swap the registers have no scan data pins, and nothing is constrained here.
if {[llength $core_scan_pins] && [llength $apb_scan_pins]} {
  # Lockup latch on apb_clk into the first clk flop of its chain
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_scan_pins

  # The same crossing has no hold relation between the asynchronous clocks.
  set_false_path -hold -from [get_clocks apb_clk] -to $core_scan_pins

  # scan_in, timed against clk, into the first apb_clk flop of its chain
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $apb_scan_pins

  # The same crossing has no hold relation between the asynchronous clocks.
  set_false_path -hold -from [get_clocks clk] -to $apb_scan_pins
}
