# TIMING BY CLOCK LEAF SWAPS
# Sourced by eco.tcl in swap mode with SS and FF loaded, once for setup and once for hold (skew_swap_check). For each
# endpoint still failing the check, the leaf drivers of its capture and launch registers are tried one step apart
# (SL, L and R in order of speed): for setup the capture leaf slower and the launch leaf faster, for hold the reverse.
# A try stays only if the check's TNS improves and the other check's TNS loses nothing, since a leaf clocks other
# registers too.
set vt_order {SL L R}

proc leaf_driver {register} {
  set iterm [$register findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    return ""
  }
  return $inst
}

# Launch flops of the outbound lanes keep their threshold. Repair sets the lane pins aside, and tx_centre.tcl alone
# centres the lane, so a hold swap at a launch flop's scan input moved its bit unseen (run final-28: tx0_data[65],
# 14 ps later at SS as SDFHx4 L).
proc lane_launch_flops {} {
  global lane_launch_cache
  if {![info exists lane_launch_cache]} {
    set lane_launch_cache {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match {tx[01]_data*} [$bterm getName]]} {
        continue
      }
      set buffer [[[$bterm getNet] getFirstOutput] getInst]
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        error "vt_step: no launch flop behind [$bterm getName]"
      }
      dict set lane_launch_cache [[$driver getInst] getName] 1
    }
  }
  return $lane_launch_cache
}

proc vt_step {inst step} {
  global vt_order
  if {[dict exists [lane_launch_flops] [$inst getName]]} {
    return ""
  }
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(L|R|SL)$} $name -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return ""
  }
  return ${base}_[lindex $vt_order $index]
}

proc check_total {check} {
  return [sta::format_time [sta::total_negative_slack_cmd [expr {$check eq "setup" ? "max" : "min"}]] 2]
}

# In the hold sessions at FF (hold_margin set), a kept hold swap's gains are summed by instance in swap_gain: the hold
# TNS as the session times it, with its margin, and the TNS of the endpoints that miss hold without the margin. The
# sessions pass both on with their swaps (eco_hold_swap.tcl).
set ::swap_gain {}
if {![info exists ::hold_margin]} {
  set ::hold_margin 0.0
}
# Hold TNS without the margin, counted from 0.5 ps: the flow's timing and sign-off's differ by a few tenths of a
# picosecond (runs/033), so an endpoint within 0.5 ps of a miss counts as one.
proc hold_real_tns {} {
  set floor [expr {0.5 - $::hold_margin}]
  set total 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $floor] {
    set total [expr {$total + [get_property $path_end slack] - $floor}]
  }
  return [format %.2f $total]
}
proc try_swap {inst master_name check} {
  set other [expr {$check eq "setup" ? "hold" : "setup"}]
  set old [[$inst getMaster] getName]
  set gain_before [check_total $check]
  set guard_before [check_total $other]
  set record [expr {$check eq "hold" && $::hold_margin > 0}]
  if {$record} {
    set real_before [hold_real_tns]
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master_name] 0]
  if {[check_total $check] > $gain_before + 0.5 && [check_total $other] >= $guard_before - 0.05} {
    if {$record} {
      if {![dict exists $::swap_gain [$inst getName]]} {
        dict set ::swap_gain [$inst getName] {0.0 0.0}
      }
      lassign [dict get $::swap_gain [$inst getName]] gain real_gain
      dict set ::swap_gain [$inst getName] [list [expr {$gain + [check_total $check] - $gain_before}] \
        [expr {$real_gain + [hold_real_tns] - $real_before}]]
    }
    return 1
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $old] 0]
  return 0
}

# The path ends go stale once a cell is replaced, so the registers are collected first.
set registers {}
set capture_step [expr {$skew_swap_check eq "setup" ? 1 : -1}]
foreach path_end [find_timing_paths -path_delay [expr {$skew_swap_check eq "setup" ? "max" : "min"}] \
    -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  set launch_cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
  set capture_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
  # A port has no clock leaf. get_cells gives the cells on a port's net, two for core_clk, whose hold path to
  # tx_fclk1 in shift at FF is the one that ends at a port (run final-21), so a path end is taken only when each end
  # is one register's pin.
  if {[llength $launch_cell] != 1 || [llength $capture_cell] != 1} {
    continue
  }
  lappend registers [sta::sta_to_db_inst $capture_cell] $capture_step [sta::sta_to_db_inst $launch_cell] \
    [expr {-$capture_step}]
}
set skew_kept 0
set skew_tried {}
foreach {register step} $registers {
  set leaf [leaf_driver $register]
  if {$leaf eq "" || [dict exists $skew_tried $leaf]} {
    continue
  }
  dict set skew_tried $leaf 1
  set target [vt_step $leaf $step]
  if {$target ne "" && [try_swap $leaf $target $skew_swap_check]} {
    incr skew_kept
  }
}
puts "skew_swap: $skew_swap_check: [dict size $skew_tried] leaf drivers tried, $skew_kept kept; setup TNS\
  [check_total setup] ps, hold TNS [check_total hold] ps"
