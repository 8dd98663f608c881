# Port buffers of the next base, after the repair stage has written its database
#
# The repair stage gives every port that switches a buffer of its own, then repairs setup, which may
# take a buffer out again where it lies on a slow path; in this level it took out the buffer of
# rst_n, which then drove the reset synchronizer and a register directly. Here every signal port
# that is not a clock source, has a load or driver, and does not drive, or is not driven by, exactly
# one buffer (a hold repair may have sized it to a hold buffer) gets one back, and every port buffer
# is kept from later repairs. The clock-tree stage's detailed placement places them.
set block [ord::get_db_block]
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Buffers by their Liberty function: one input, and one output whose function is that input
set buffer_cells {}
foreach cell [get_lib_cells *] {
  set inputs {}
  set functions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    switch [get_property $pin direction] {
      input {lappend inputs [get_name $pin]}
      output {lappend functions [$pin function]}
    }
  }
  if {[llength $inputs] == 1 && $functions eq $inputs} {
    dict set buffer_cells [get_name $cell] 1
  }
}

set port_buffers {}
set inserted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set port [$bterm getName]
  if {[lsearch -exact $clock_sources $port] >= 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[dict exists $buffer_cells [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      continue
    }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    # between the net's driver and the port only, the other loads stay on the driver
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -load_pins [get_ports $port] -buffer_name port_buffer]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -buffer_name port_buffer]
  }
  set inst [$block findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    error "repair: no instance for the buffer of port $port"
  }
  lappend port_buffers $inst
  lappend inserted "$port [$inst getName]"
}

# Port buffers with long wires
#
# Buffers put back here come after the stage's own repair, and no later repair touches a port
# buffer, so each is sized here for its wire. A buffer whose net spans more than
# port_buffer_reach takes port_buffer_strong_cell (test_mode in the wide derivative, 151 um of
# wire, drove its loads at 243 ps with the plain cell).
set dbu [$block getDbUnitsPerMicron]
set strong_master [[ord::get_db] findMaster $port_buffer_strong_cell]
set sized {}
foreach inst $port_buffers {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "repair: port buffer [$inst getName] drives no net"
  }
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
  if {$span > $port_buffer_reach} {
    $inst swapMaster $strong_master
    lappend sized [format "%s %s %.1f um" [$inst getName] [$net getName] $span]
  }
}
puts "repair: [llength $sized] port buffers sized to $port_buffer_strong_cell: $sized"

foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "repair: [llength $port_buffers] port buffers kept, [llength $inserted] put back: $inserted"
write_db $flow_dir/repair.odb
