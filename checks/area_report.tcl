set floorplan_path build/flow/floorplan/lre.odb
if {[info exists ::env(AREA_FLOORPLAN_DB)]} {
  set floorplan_path $::env(AREA_FLOORPLAN_DB)
}
set final_path build/flow/final/lre.odb
if {[info exists ::env(AREA_DB)]} {
  set final_path $::env(AREA_DB)
}
set out_dir build/checks
if {[info exists ::env(CHECK_OUT)]} {
  set out_dir $::env(CHECK_OUT)
}

# Targets: utilization of the frozen netlist within a point of 52%, outline 1.3 to 1 with the long side east-west,
# at most a quarter of the cells SLVT, and at least a third of the M7 tracks reserved over the whole block
set utilization_target 52.0
set utilization_tolerance 1.0
set outline_target 1.3
set outline_tolerance 0.03
set slvt_limit 25.0
set m7_share [expr {1.0 / 3.0}]

# Cells with supply pins only, which count neither as logic nor in the Vt share
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

proc open_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

# Cells, taps and macros over the core, as the placement check counts them
proc utilization {block} {
  global physical_pattern
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp $physical_pattern [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

set rows {}
set pending {}
proc judge {figure text passed pending_text} {
  upvar rows rows pending pending
  lappend rows [format "%-22s %s: %s" $figure $text [expr {$passed ? "pass" : "miss"}]]
  if {!$passed} {
    lappend pending "area_report_$figure  $pending_text"
  }
}

set status [catch {
  # UTILIZATION
  set floorplan [open_block $floorplan_path]
  set frozen [utilization $floorplan]
  judge utilization [format "%.1f%% at the floorplan, target %.0f%% within %.0f point" $frozen $utilization_target $utilization_tolerance] \
    [expr {abs($frozen - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% at the floorplan of %s against %.0f%%" $frozen $floorplan_path $utilization_target]

  set block [open_block $final_path]
  set dbu [$block getDbUnitsPerMicron]
  lappend rows [format "%-22s %.1f%% in %s, for information" utilization_final [utilization $block] $final_path]

  # OUTLINE
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set ratio [expr {[$die dx] / double([$die dy])}]
  judge outline [format "die %.2f x %.2f um, %.3f to 1 (core %.3f to 1), target %.1f within %.2f" \
      [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $ratio \
      [expr {[$core dx] / double([$core dy])}] $outline_target $outline_tolerance] \
    [expr {abs($ratio - $outline_target) <= $outline_tolerance}] \
    [format "die outline %.3f to 1 against %.1f" $ratio $outline_target]

  # VT SHARE
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical_pattern [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  judge slvt_share [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt $cells $share $slvt_limit] \
    [expr {$share <= $slvt_limit}] [format "%.1f%% of cells SLVT against %.0f%%" $share $slvt_limit]

  # M7 RESERVATION
  # A track counts as reserved when a blockage covers its whole wire over the full height of the die.
  set m7 [[[$block getDataBase] getTech] findLayer M7]
  set half_width [expr {[$m7 getWidth] / 2}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend bands [list [$box xMin] [$box xMax]]
    }
  }
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} {
    error "no M7 track grid"
  }
  set tracks [$grid getGridX]
  set reserved 0
  foreach x $tracks {
    foreach band $bands {
      if {$x - $half_width >= [lindex $band 0] && $x + $half_width <= [lindex $band 1]} {
        incr reserved
        break
      }
    }
  }
  set core_tracks [llength [lmap x $tracks {expr {$x >= [$core xMin] && $x <= [$core xMax] ? $x : [continue]}}]]
  set track_share [expr {double($reserved) / [llength $tracks]}]
  judge m7_reservation [format "%d of the die's %d tracks in %d bands, %.1f%% (%.1f%% of the core's), target at least %.1f%%" \
      $reserved [llength $tracks] [llength $bands] [expr {100.0 * $track_share}] [expr {100.0 * $reserved / $core_tracks}] \
      [expr {100.0 * $m7_share}]] \
    [expr {$track_share >= $m7_share - 1e-9}] [format "%.1f%% of M7 tracks reserved against a third" [expr {100.0 * $track_share}]]

  # Wires and vias of the block's own nets with M7 metal in a reserved band
  proc on_m7 {layer via} {
    global m7
    if {$via eq "NULL"} {
      return [expr {$layer eq $m7}]
    }
    return [expr {[$via getBottomLayer] eq $m7 || [$via getTopLayer] eq $m7}]
  }
  proc in_band {x_min x_max} {
    global bands
    foreach band $bands {
      if {$x_max > [lindex $band 0] && $x_min < [lindex $band 1]} {
        return 1
      }
    }
    return 0
  }
  set intruders 0
  set intruding_nets {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      set x 0
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set touches 0
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
          if {$opcode == $odb::dbWireDecoder_POINT} {
            set x [lindex [$decoder getPoint] 0]
          } else {
            set x [lindex [$decoder getPoint_ext] 0]
          }
          set touches [on_m7 [$decoder getLayer] NULL]
          set x_min [expr {$x - $half_width}]
          set x_max [expr {$x + $half_width}]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
          if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
          } else {
            set via [$decoder getVia]
          }
          set touches [on_m7 NULL $via]
          set x_min [expr {$x - $half_width}]
          set x_max [expr {$x + $half_width}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
          # A patch is taken at the point it hangs from
          set touches [on_m7 [$decoder getLayer] NULL]
          set x_min [expr {$x - $half_width}]
          set x_max [expr {$x + $half_width}]
        }
        if {$touches && [in_band $x_min $x_max]} {
          incr intruders
          lappend intruding_nets [$net getName]
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set touches [on_m7 NULL $via]
        } else {
          set touches [on_m7 [$box getTechLayer] NULL]
        }
        if {$touches && [in_band [$box xMin] [$box xMax]]} {
          incr intruders
          lappend intruding_nets [$net getName]
        }
      }
    }
  }
  set intruding_nets [lsort -unique $intruding_nets]
  judge m7_bands_free [format "%d M7 shapes of %d nets inside the bands%s" $intruders [llength $intruding_nets] \
      [expr {$intruders ? ", for example [lindex $intruding_nets 0]" : ""}]] \
    [expr {$intruders == 0}] [format "%d M7 shapes of the block inside the reserved bands" $intruders]
} message]

file mkdir $out_dir
if {$status} {
  lappend rows "did not run: $message"
  lappend pending "area_report  did not run: $message"
}
set verdict [expr {[llength $pending] ? "FAIL" : "PASS"}]
lappend rows "AREA REPORT $verdict"
set channel [open $out_dir/area_report.txt w]
puts $channel [join $rows "\n"]
close $channel
set channel [open $out_dir/area_report.pending w]
foreach line $pending {
  puts $channel $line
}
close $channel
puts [join $rows "\n"]
exit [expr {[llength $pending] > 0}]
