# Scan flop swap
#
# Every DFFHQN becomes the SDFH of its size and flavour under the same name, with scan_en on SE.
# Until the chains are stitched after the first global placement, SI is tied to scan_en as well,
# which every mode holds constant. That adds no cells and no tie net of thousands of loads.
set corners {SS}
set database $::env(FLOW_DIR)/taps.odb
source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size flavour]} {
    lappend flops [list $inst $size $flavour]
  }
}

foreach entry $flops {
  lassign $entry inst size flavour
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_enable
}
global_connect
puts "scan: [llength $flops] flops swapped to scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}

write_db $flow_dir/scan.odb
write_def $flow_dir/scan.def
