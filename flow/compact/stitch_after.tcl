# Spare flops back in place, tied as before
set block [ord::get_db_block]
foreach entry $spare_flops {
  lassign $entry name master location orient nets
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect [$block findNet $net]
  }
  foreach {pin net} $nets {
    [$block findNet $net] setDoNotTouch 1
  }
}
global_connect
puts "compact: [llength $spare_flops] spare flops put back"

write_db $flow_dir/stitch.odb
write_def $flow_dir/stitch.def
write_verilog $flow_dir/stitch.v
