# OUTBOUND LANE CLOCKS
# Each lane's launch flops and its forwarded clock chain hang on one leaf of their own, centred on the flops' clock
# pins. Every data bit then leaves one flop and one port buffer, each of one size, beside its pin, so that the bits
# reach their pins together. The clock chain is trimmed until the lane's setup and hold slack are even. The cells and
# nets between flops and pins and the clock chain are then held as they are, so that later repair keeps clock and
# data alike. The flops stay free, because
# hold repair buffers their inputs.
set port_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set scan_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
# Trim sizes for an added delay buffer
set trim_masters {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set trim_width 0
foreach name $trim_masters {
  set trim_width [expr {max($trim_width, [[[ord::get_db] findMaster $name] getWidth])}]
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc output_net {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
}
proc sink_count {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
# The generated clock's source latency follows a swap on the forwarded clock path only after a full timing update.
proc lane_slack {lane delay} {
  sta::find_timing_cmd 1
  set paths [find_timing_paths -to [get_ports tx${lane}_data[*]] -path_delay $delay -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

# Setup and hold slack brought closest by the threshold of each cell, and the size of each added one, in passes
proc trim_chain {lane cells added} {
  global trim_masters
  estimate_parasitics -placement
  set best_difference [expr {abs([lane_slack $lane min] - [lane_slack $lane max])}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    foreach inst $cells {
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $added $inst] >= 0} {
        set variants $trim_masters
      } else {
        set variants {}
        foreach vt {L R SL} {
          lappend variants [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt]
        }
      }
      set best $master
      foreach name $variants {
        if {$name eq $master} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set difference [expr {abs([lane_slack $lane min] - [lane_slack $lane max])}]
        if {$difference < $best_difference - 0.05} {
          set best $name
          set best_difference $difference
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best ne $master} {
        set changed 1
      }
    }
    estimate_parasitics -placement
    if {!$changed} {
      break
    }
  }
  return $best_difference
}

# Free place for a cell in row y at or west of x, clear of fixed cells near the east edge
proc free_spot {x y width} {
  global block site fixed_boxes
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  while {1} {
    set clash 0
    foreach box $fixed_boxes {
      lassign $box x_min y_min x_max y_max
      if {$x < $x_max && $x_min < $x + $width && $y < $y_max && $y_min < $y + 1} {
        set clash 1
        set x [expr {[$core xMin] + (($x_min - $width - [$core xMin]) / $site) * $site}]
        break
      }
    }
    if {!$clash} {
      return $x
    }
  }
}
proc fix_at {inst x y} {
  global block fixed_boxes
  set width [[$inst getMaster] getWidth]
  set x [free_spot $x $y $width]
  $inst setPlacementStatus PLACED
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend fixed_boxes [list $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]
}

set site [expr {round(0.054 * $dbu)}]
set fixed_boxes {}
set east_band [expr {[[$block getCoreArea] xMax] - round(12.0 * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [$box xMax] > $east_band} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach lane {0 1} {
  # PORT PATHS
  # Each data pin is driven through its port buffer from one flop's QN. Buffers that repair added between them go.
  # The port buffers take the places east of their row's flop pair, the west flop's buffer first.
  set flops {}
  set lane_cells {}
  set lane_nets {}
  foreach bterm [$block getBTerms] {
    if {![string match "tx${lane}_data*" [$bterm getName]]} {
      continue
    }
    set port_buffer [driver_inst [$bterm getNet]]
    set inst [driver_inst [input_net $port_buffer]]
    while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      set inst [driver_inst [input_net $inst]]
    }
    set flop $inst
    if {$flop eq "" || [$flop findITerm CLK] eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
      error "balance_tx: no launch flop and port buffer behind [$bterm getName]"
    }
    set flop_net [[$flop findITerm QN] getNet]
    set old_net [input_net $port_buffer]
    if {$old_net ne $flop_net} {
      set buffer_input [$port_buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect $flop_net
      while {$old_net ne $flop_net && [sink_count $old_net] == 0} {
        set unused [driver_inst $old_net]
        set next_net [input_net $unused]
        odb::dbInst_destroy $unused
        odb::dbNet_destroy $old_net
        set old_net $next_net
      }
    }
    $port_buffer swapMaster $port_buffer_master
    lassign [$flop getLocation] x y
    set flop_width [[$flop getMaster] getWidth]
    if {[$flop getOrient] in {MY R180}} {
      fix_at $port_buffer [expr {$x + $flop_width + [$port_buffer_master getWidth]}] $y
    } else {
      fix_at $port_buffer [expr {$x + 2 * $flop_width}] $y
    }

    # Scan and any other loads of the flop output move behind a buffer beside the flop, so that every flop drives
    # its port buffer and one scan buffer, and hold repair on the scan path leaves the launch path alone.
    set scan_buffer [odb::dbInst_create $block $scan_buffer_master tx${lane}_scan_buf[llength $flops]]
    set scan_net [odb::dbNet_create $block tx${lane}_scan_[llength $flops]]
    foreach iterm [$flop_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
        $iterm disconnect
        $iterm connect $scan_net
      }
    }
    [$scan_buffer findITerm A] connect $flop_net
    [$scan_buffer findITerm Y] connect $scan_net
    fix_at $scan_buffer [expr {$x - [$scan_buffer_master getWidth]}] $y
    lappend lane_cells $scan_buffer $port_buffer
    lappend lane_nets $flop_net [$bterm getNet]
    lappend flops $flop
  }

  # FORWARDED CLOCK CHAIN
  # The wrapper's cells from the chain's first delay buffer to the clock pin's port buffer
  set port_buffer [driver_inst [[$block findBTerm tx_fclk$lane] getNet]]
  set forward [driver_inst [input_net $port_buffer]]
  if {$forward eq "" || ![string match *u_fclk_buf [$forward getName]]} {
    error "balance_tx: no forwarded clock buffer behind tx_fclk$lane"
  }
  set chain_head $forward
  while {[string match *u_forward.* [[driver_inst [input_net $chain_head]] getName]]} {
    set chain_head [driver_inst [input_net $chain_head]]
  }
  $port_buffer swapMaster $port_buffer_master
  lassign [$forward getLocation] x y
  fix_at $port_buffer [expr {$x + [[$forward getMaster] getWidth]}] $y
  lappend lane_cells $port_buffer
  set forward_cells {}
  set inst $forward
  while {1} {
    set forward_cells [linsert $forward_cells 0 $inst]
    lappend lane_cells $inst
    lappend lane_nets [output_net $inst]
    if {$inst eq $chain_head} {
      break
    }
    set inst [driver_inst [input_net $inst]]
  }
  lappend lane_nets [[$block findBTerm tx_fclk$lane] getNet]

  # LANE LEAF
  # A buffer among the flops, fed from the net above the leaf that clocked the first flop. Tree buffers that
  # clocked only these flops are removed.
  set old_leaf [[[lindex $flops 0] findITerm CLK] getNet]
  set feed [input_net [driver_inst $old_leaf]]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [[$flop findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  # The leaf's slew sets the flops' clock-to-output delay, so the leaf takes the strongest buffer
  set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set leaf_buffer [odb::dbInst_create $block $leaf_master tx${lane}_leaf_buf]
  set leaf_net [odb::dbNet_create $block tx${lane}_leaf_clk]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm A] connect $feed
  [$leaf_buffer findITerm Y] connect $leaf_net
  # The leaf's output pin, not its outline, stands at the mean of the clock pins. Each row's east flop is mirrored
  # (tx_launch.tcl), so its clock pin lies at the row's east end and the west flop's at the west end; with the
  # outline centred, the output pin stood 0.6 um west of their mean and the east flops were clocked about 2 ps later
  # at SS than the west ones (runs/035).
  set pin_sum 0
  set pin_count 0
  foreach mpin [[$leaf_master findMTerm Y] getMPins] {
    foreach box [$mpin getGeometry] {
      incr pin_sum [expr {([$box xMin] + [$box xMax]) / 2}]
      incr pin_count
    }
  }
  if {$pin_count == 0} {
    error "balance_tx: no geometry for the output pin of [$leaf_master getName]"
  }
  $leaf_buffer setLocation [expr {$sum_x / [llength $flops] - $pin_sum / $pin_count}] \
    [expr {$sum_y / [llength $flops] - [$leaf_master getHeight] / 2}]
  $leaf_buffer setPlacementStatus PLACED
  set old_leaves {}
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    dict set old_leaves [[$clock_pin getNet] getName] 1
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  set chain_input [$chain_head findITerm A]
  dict set old_leaves [[$chain_input getNet] getName] 1
  $chain_input disconnect
  $chain_input connect $leaf_net
  foreach name [dict keys $old_leaves] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [sink_count $net] == 0 && [driver_inst $net] ne ""} {
      odb::dbInst_destroy [driver_inst $net]
      odb::dbNet_destroy $net
    }
  }

  # BALANCE
  # Each cell of the chain in turn takes the threshold, and an added buffer also the size, that leaves setup and
  # hold slack closest, in passes until none helps. The wrapper's cells keep their footprint. A delay buffer ahead
  # of the chain moves the clock later by its delay, which adds to setup slack and takes from hold slack, so one is
  # added while hold slack still exceeds setup slack after the trim, and kept only if the two come closer.
  estimate_parasitics -placement
  set added {}
  set difference [trim_chain $lane [concat $added $forward_cells] $added]
  while {[llength $added] < 12 && [lane_slack $lane min] > [lane_slack $lane max]} {
    set masters {}
    foreach inst $forward_cells {
      lappend masters [[$inst getMaster] getName]
    }
    set delay [odb::dbInst_create $block $delay_master tx${lane}_fclk_delay[llength $added]]
    # The net's name differs from its buffer's: a SPEF whose name map holds one name for both loses the net's
    # parasitics in OpenSTA (STA-1652), which left it out of the timing ECO's choices on the lane (runs/035).
    set delay_net [odb::dbNet_create $block tx${lane}_fclk_delay[llength $added]_clk]
    $delay_net setSigType CLOCK
    set chain_input [$chain_head findITerm A]
    $chain_input disconnect
    [$delay findITerm A] connect $leaf_net
    [$delay findITerm Y] connect $delay_net
    $chain_input connect $delay_net
    lassign [$chain_head getLocation] head_x head_y
    fix_at $delay [expr {$head_x - $trim_width}] $head_y
    set trimmed [trim_chain $lane [concat [list $delay] $added $forward_cells] [concat [list $delay] $added]]
    if {$trimmed >= $difference} {
      [$delay findITerm A] disconnect
      [$delay findITerm Y] disconnect
      $chain_input disconnect
      $chain_input connect $leaf_net
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      foreach inst $forward_cells master $masters {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      estimate_parasitics -placement
      break
    }
    set difference $trimmed
    set chain_head $delay
    set added [linsert $added 0 $delay]
    lappend lane_nets $delay_net
  }
  puts [format "balance_tx: lane %d, %d launch flops, %d delay buffers, setup slack %.1f ps, hold slack %.1f ps" \
    $lane [llength $flops] [llength $added] [lane_slack $lane max] [lane_slack $lane min]]

  foreach inst [concat $lane_cells $added [list $leaf_buffer]] {
    $inst setDoNotTouch 1
  }
  foreach net $lane_nets {
    $net setDoNotTouch 1
  }
}
