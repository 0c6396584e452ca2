# OUTBOUND LANE CLOCKS
# Each lane's launch flops and its forwarded clock hang on one leaf of their own, placed among the flops. Data that
# reaches its pin late shows as setup slack below hold slack, so buffers are added ahead of the forwarded clock buffer
# until the two are even. The cells between flops and pins are then held as they are, so that later repair keeps
# clock and data alike.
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
proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}
proc lane_slack {lane delay} {
  set paths [find_timing_paths -to [get_ports tx${lane}_data[*]] -path_delay $delay -group_path_count 1]
  return [get_property [lindex $paths 0] slack]
}

foreach lane {0 1} {
  # Launch flops: each data pin is driven through its port buffer and an inverter from one flop's QN.
  set flops {}
  set lane_cells {}
  foreach bterm [$block getBTerms] {
    if {![string match "tx${lane}_data*" [$bterm getName]]} {
      continue
    }
    set inst [driver_inst [$bterm getNet]]
    while {$inst ne "" && [$inst findITerm CLK] eq "NULL"} {
      lappend lane_cells $inst
      set inst [driver_inst [input_net $inst]]
    }
    if {$inst eq ""} {
      error "balance_tx: no launch flop behind [$bterm getName]"
    }
    lappend flops $inst
  }

  # Forwarded clock buffer behind the lane clock pin and its port buffer.
  set forward [driver_inst [[$block findBTerm tx_fclk$lane] getNet]]
  while {$forward ne "" && ![string match *u_fclk_buf [$forward getName]]} {
    lappend lane_cells $forward
    set forward [driver_inst [input_net $forward]]
  }
  if {$forward eq ""} {
    error "balance_tx: no forwarded clock buffer behind tx_fclk$lane"
  }
  lappend lane_cells $forward

  # Lane leaf: a buffer among the flops, fed from the net above the leaf that clocked the first flop.
  set old_leaf [[[lindex $flops 0] findITerm CLK] getNet]
  set feed [input_net [driver_inst $old_leaf]]
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] tx${lane}_leaf_buf]
  set leaf_net [odb::dbNet_create $block tx${lane}_leaf_clk]
  $leaf_net setSigType CLOCK
  [$leaf_buffer findITerm A] connect $feed
  [$leaf_buffer findITerm Y] connect $leaf_net
  $leaf_buffer setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
  $leaf_buffer setPlacementStatus PLACED
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  set forward_input [$forward findITerm A]
  $forward_input disconnect
  $forward_input connect $leaf_net

  # Delay ahead of the forwarded clock buffer until the lane's setup and hold slack are even.
  estimate_parasitics -placement
  lassign [$forward getLocation] forward_x forward_y
  set added 0
  while {$added < 12} {
    set setup [lane_slack $lane max]
    set hold [lane_slack $lane min]
    if {$hold - $setup < 12.0} {
      break
    }
    insert_buffer -load_pins [sta_pin $forward_input] -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$forward_x / double($dbu)}] [expr {$forward_y / double($dbu)}]] \
      -buffer_name tx${lane}_fclk_delay -net_name tx${lane}_fclk_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "balance_tx: lane %d, %d launch flops, %d delay buffers, setup slack %.1f ps, hold slack %.1f ps" \
    $lane [llength $flops] $added [lane_slack $lane max] [lane_slack $lane min]]

  foreach inst [concat $lane_cells [list $leaf_buffer]] {
    $inst setDoNotTouch 1
  }
  foreach inst [$block getInsts] {
    if {[string match tx${lane}_fclk_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
