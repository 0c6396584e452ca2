# OUTBOUND LAUNCH FLOPS
# Each lane's launch flops stand in two columns beside the east edge, in the rows of their own pins, so that every
# data bit takes the same short way out. The forwarded clock buffer stands in the row of its clock pin. All are fixed
# before global placement, and the inverters and port buffers between them and the pins are placed around them.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}
proc launch_cell {port} {
  set inst [driver_of [[[ord::get_db_block] findBTerm $port] getNet]]
  while {$inst ne "" && [$inst findITerm CLK] eq "NULL" && ![string match *u_fclk_buf [$inst getName]]} {
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [driver_of [$iterm getNet]]
      }
    }
    set inst $next
  }
  if {$inst eq ""} {
    error "tx_launch: no launch cell behind $port"
  }
  return $inst
}

set row_height [expr {round(0.27 * $dbu)}]
set site [expr {round(0.054 * $dbu)}]
set core [$block getCoreArea]
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] - round(12.0 * $dbu)} {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc free_spot {x y width} {
  global occupied site
  while {1} {
    set clash 0
    foreach box $occupied {
      if {$x < [lindex $box 2] && [lindex $box 0] < $x + $width && $y < [lindex $box 3] && [lindex $box 1] < $y + 1} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      return $x
    }
    set x [expr {$x - $site}]
  }
}
proc fix_near_pin {inst port column} {
  global block core row_height site dbu occupied
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row_index [expr {($pin_y - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row_index * $row_height}]
  set width [[$inst getMaster] getWidth]
  set x [expr {[$core xMax] - round(0.5 * $dbu) - ($column + 1) * ($width + 2 * $site)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set x [free_spot $x $y $width]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend occupied [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
  return [expr {$y}]
}

foreach lane {0 1} {
  set rows_used {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match "tx${lane}_data*" $port]} {
      continue
    }
    set flop [launch_cell $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set row_index [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]) / $row_height}]
    set column [expr {[dict exists $rows_used $row_index] ? [dict get $rows_used $row_index] : 0}]
    dict set rows_used $row_index [expr {$column + 1}]
    fix_near_pin $flop $port $column
    incr placed
  }
  set forward [launch_cell tx_fclk$lane]
  fix_near_pin $forward tx_fclk$lane 2
  puts "tx_launch: lane $lane, $placed launch flops and [$forward getName] fixed beside their pins"
}
