# CORE CLOCK BALANCE
# The tree builder balances the gated branches against the free ones with its own latency model and pads both with
# chains of delay buffers (delaybuf_*), which left core_clk with 130 ps of skew and 400 ps of insertion at SS in run
# cts-1. The pads are taken out and the tree is balanced again from timed arrivals: every subtree that arrives
# early gets buffers ahead of its driver until its sinks fall into a window below the latest arrival.
set balance_window 60.0
set balance_buffer BUFx4_ASAP7_75t_L

proc tree_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The divider flop hangs near the root on purpose and is no sink of the balance.
proc clock_pin_arrival {iterm} {
  if {[info exists ::divider_flop] && [$iterm getInst] eq $::divider_flop} {
    return ""
  }
  if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} {
    return ""
  }
  set pin [tree_pin $iterm]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks ne [list core_clk]} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

# Tree cells are buffers and clock gates; a sink is any other clock pin on the tree.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match ICG* $master]} {
    return [$inst getFirstOutput]
  }
  return "NULL"
}

proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Earliest and latest core_clk arrival below a net, and the nets of the tree cells it drives
proc subtree {net} {
  set early ""
  set late ""
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [tree_output $inst]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && $iterm eq [tree_input $inst]} {
      lassign [subtree [$output getNet]] child_early child_late
      if {$child_early ne ""} {
        lappend children [$output getNet]
        set early [expr {$early eq "" ? $child_early : min($early, $child_early)}]
        set late [expr {$late eq "" ? $child_late : max($late, $child_late)}]
      }
      continue
    }
    set arrival [clock_pin_arrival $iterm]
    if {$arrival ne ""} {
      set early [expr {$early eq "" ? $arrival : min($early, $arrival)}]
      set late [expr {$late eq "" ? $arrival : max($late, $arrival)}]
    }
  }
  return [list $early $late $children]
}

# PADS OUT
set pads {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend pads [$inst getName]
  }
}
if {[llength $pads]} {
  remove_buffers {*}$pads
}
estimate_parasitics -placement
set root [[$block findBTerm core_clk] getNet]
lassign [subtree $root] tree_early tree_late
puts [format "balance_clock: %d pads removed, core_clk sinks %.1f to %.1f ps" [llength $pads] $tree_early $tree_late]

# DELAY AHEAD OF EARLY SUBTREES
# A subtree is delayed as a whole when its latest sink stays under the latest arrival; otherwise its early children
# are taken one by one. A leaf net that spans the window is delayed by what its latest sink allows.
set window_low [expr {$tree_late - $balance_window}]
set buffer_delay 26.0 ;# BUFx4 ahead of a tree cell at SS, measured on the cts-1 placement
set inserted 0
proc delay_net {net count} {
  global balance_buffer inserted block
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set input [tree_input $inst]
  lassign [$inst getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set name clock_delay_$inserted
    insert_buffer -load_pins [tree_pin $input] -buffer_cell $balance_buffer \
      -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  set pending [list $root]
  set delayed 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign [subtree $net] early late children
    if {$early eq "" || $early >= $window_low} {
      continue
    }
    set need [expr {$window_low - $early}]
    set room [expr {$tree_late - $late}]
    if {$net ne $root && ($room >= $need || [llength $children] == 0)} {
      set count [expr {min(int($need / $buffer_delay + 0.5), int($room / $buffer_delay))}]
      if {$count > 0} {
        delay_net $net $count
        incr delayed
      }
      continue
    }
    lappend pending {*}$children
  }
  estimate_parasitics -placement
  lassign [subtree $root] tree_early tree_late
  puts [format "balance_clock: pass %d, %d subtrees delayed, %d buffers in all, sinks %.1f to %.1f ps" \
    $pass $delayed $inserted $tree_early $tree_late]
  if {$delayed == 0} {
    break
  }
}
