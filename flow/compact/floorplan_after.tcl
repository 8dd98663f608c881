# Insertion nets of later metal-only changes, kept from buffering and folding
set block [ord::get_db_block]
foreach name $spare_kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "compact: kept net $name is not in the netlist"
  }
  $net setDoNotTouch 1
}
puts "compact: [llength $spare_kept_nets] nets kept for metal-only changes"

write_db $flow_dir/floorplan.odb
