# Spare flops out of the stitch
#
# The stitch takes every scan flop into a chain and stops on one that no clock reaches. The spare
# flops are therefore taken out of the database for the stitch, with their place and nets noted,
# and put back unchanged once the chains are written (stitch_after.tcl).
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_c*_flop* [$inst getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  lappend spare_flops [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  odb::dbInst_destroy $inst
}
puts "compact: [llength $spare_flops] spare flops set aside for the stitch"
