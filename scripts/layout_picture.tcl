# Picture of a placed or routed DEF, drawn at 0.1 um a pixel so that every cell shows
#
#   openroad -exit -no_init scripts/layout_picture.tcl
#   PICTURE_DEF     the DEF
#   PICTURE_PNG     the picture to write
#   PICTURE_ROUTING 1 to show the signal wiring, 0 for the cells alone
#   PICTURE_MARK    optional: a file of instance names, one a line, drawn highlighted
#   PICTURE_DIE     optional: 1 to draw the die alone, without the viewer's margin
foreach name {PICTURE_DEF PICTURE_PNG PICTURE_ROUTING FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "layout_picture: $name is not set"
    exit 2
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The supply grid and the fill would cover the rest
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 "Instances/Physical/Fill cell"} {
  lappend options -display_option [list $control false]
}
if {!$::env(PICTURE_ROUTING)} {
  foreach control {Nets/Signal Nets/Clock} {
    lappend options -display_option [list $control false]
  }
}
# Marked cells, such as those that an ECO added: their boxes in um, with the die's, go beside the
# picture for scripts/mark_picture.py, since highlights need the interactive viewer
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set marks [open $::env(PICTURE_MARK) r]
  set boxes [open $::env(PICTURE_PNG).marks w]
  puts $boxes [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
  set marked 0
  while {[gets $marks name] >= 0} {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "layout_picture: $name is not in $::env(PICTURE_DEF)"
      exit 2
    }
    set box [$inst getBBox]
    puts $boxes [format "cell %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
    incr marked
  }
  close $marks
  close $boxes
  puts "layout_picture: $marked cells marked"
}

# Marks are drawn at the die's scale, so a marked picture spans the die exactly. Without an area the
# viewer adds a margin of about 5 um round the die.
if {([info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne "") || \
    ([info exists ::env(PICTURE_DIE)] && $::env(PICTURE_DIE))} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
}

save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
