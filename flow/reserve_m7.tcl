# M7 RESERVATION
# The top level routes its MAC-to-host buses over the block on M7. A third of the M7 tracks is kept free for them
# in upright bands every 10.8 um, two M5 strap pitches, set between the M5 strap pairs so that no supply via lands
# in a band. The band width makes the bands cover a third of the core width.
set band_pitch 10.8
set band_offset 1.2
set m7 [[[ord::get_db] getTech] findLayer M7]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set band_count [expr {int(($core_width - $band_offset - $band_pitch / 3) / $band_pitch) + 1}]
set band_width [expr {floor($core_width / (3.0 * $band_count) / 0.004) * 0.004}]
for {set band 0} {$band < $band_count} {incr band} {
  set x [expr {[$core xMin] / double($dbu) + $band_offset + $band * $band_pitch}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] [$die yMin] [expr {round(($x + $band_width) * $dbu)}] [$die yMax]
}
puts [format "reserve_m7: %d bands of %.3f um every %.1f um" $band_count $band_width $band_pitch]
