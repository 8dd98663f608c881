# E1's edit on a derivative database: the loads of each insertion net move to the net of the gate
# that replaces it, and the bound spares take their inputs and outputs, in metal alone. The edit comes
# from scripts/eco_spares.py as lists (eco_used, eco_moves, eco_connections, eco_new_nets).
set eco_touched [dict create]

proc eco_net {name spare} {
  set block [ord::get_db_block]
  if {$name in {tie_lo tie_hi}} {
    regexp {^(spare_c[0-9]+)_} $spare -> cluster
    set name ${cluster}_$name
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is not in the database"
  }
  return $net
}

# A pin to a net, with the do-not-touch marks of both nets lifted for the change and put back
proc eco_connect {iterm net} {
  set old [$iterm getNet]
  set marks {}
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend marks $touched
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::eco_touched [$old getName] 1
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
  foreach touched $marks {
    $touched setDoNotTouch 1
  }
}

foreach name $eco_used {
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare $name is not in the database"
  }
  $inst setDoNotTouch 0
}

foreach name $eco_new_nets {
  if {[$eco_block findNet $name] ne "NULL"} {
    error "eco: net $name is in the database already"
  }
  odb::dbNet_create $eco_block $name
}

set moved_loads 0
foreach move $eco_moves {
  lassign $move old_name new_name
  set old [$eco_block findNet $old_name]
  if {$old eq "NULL"} {
    error "eco: insertion net $old_name is not in the database"
  }
  if {[llength [$old getBTerms]]} {
    error "eco: insertion net $old_name reaches a port"
  }
  set new [$eco_block findNet $new_name]
  foreach iterm [$old getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $eco_used} continue
    eco_connect $iterm $new
    incr moved_loads
  }
}

foreach connection $eco_connections {
  lassign $connection inst_name pin net_name
  set inst [$eco_block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cell $inst_name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  eco_connect $iterm [eco_net $net_name $inst_name]
}

# The spares now in use are kept from repair, as the free ones are
foreach name $eco_used {
  set inst [$eco_block findInst $name]
  if {![string match *_flop* $name]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $eco_used] spares used, $moved_loads loads moved, [dict size $eco_touched] nets touched"
