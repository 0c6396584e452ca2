# Dumps die, macros, cells and ports of a database for flow/picture.py.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($scale)}] [expr {[$die yMin] / double($scale)}] [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]"

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind cell
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match "*TAPCELL*" [[$inst getMaster] getName]]} {
    set kind tap
  }
  puts $out "$kind [$inst getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "port [$bterm getName] [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}]"
  }
}
close $out
