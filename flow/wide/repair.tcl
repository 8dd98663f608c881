# Repair of the wide outline: A0's repair stage and the next base's port-buffer step, then the port
# buffers sized for their wires
source flow/repair.tcl
source flow/lp/repair_after.tcl

# The next base's step keeps every port buffer from later repairs, and the buffers that it puts back
# come after this stage's own repair. In the wide outline test_mode's loads lie in the queue channel
# and in the north strip, 130 um of wire from its buffer, which drove them at 240 ps. A port buffer
# whose net spans more than wide_port_buffer_reach therefore takes the stronger cell.
set dbu [$block getDbUnitsPerMicron]
set strong_master [[ord::get_db] findMaster $wide_port_buffer_strong_cell]
set sized {}
foreach inst $port_buffers {
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $wide_port_buffer_reach} {
    $inst setDoNotTouch 0
    $inst swapMaster $strong_master
    $inst setDoNotTouch 1
    lappend sized [format "%s %s %.1f um" [$inst getName] [$net getName] $span]
  }
}
puts "wide: [llength $sized] port buffers sized to $wide_port_buffer_strong_cell: $sized"

report_design_area > $flow_dir/reports/repair_area.txt
write_db $flow_dir/repair.odb
