# CORE CLOCK TREE BY THRESHOLD VOLTAGE
# Sourced by eco.tcl in swap mode, on the routed design's extracted parasitics at SS. The L, R and SL variants of a
# tree cell share outline and pins, so the tree is tuned without touching a wire. Arrivals are taken from the clock
# pin, as the own clock report takes them: the tree cells common to every core_clk sink go to SL first, which lowers
# every arrival alike, then the deepest L cell above the latest sink goes to SL, one at a time, while the latest
# arrival or the spread is over its aim. Cells that clock only the outbound lanes keep their threshold voltage, so the
# lane window stays as balanced.
set clock_swap_late 340.0 ;# own clock report target 350 ps at SS
set clock_swap_skew 72.0 ;# own clock report target 80 ps at SS
set clock_swap_steps 300

proc tree_driver_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return "NULL"
}

# Tree cells above a clock pin, deepest first
proc clock_path_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [tree_driver_input $inst]
    if {$input eq "NULL"} {
      break
    }
    lappend cells $inst
    set net [$input getNet]
  }
  return $cells
}

proc vt_variant {master vt} {
  return [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [$master getName] _$vt]]
}

# SINKS
# Flops and SRAM clock pins of core_clk, without the divider flop, as the own clock report counts them.
set clock_sinks {}
set sink_pins {}
# Flow sessions leave scan_en free, so the cfg_clk registers also see core_clk through the divider's test multiplexer;
# like the own clock report, only pins clocked by core_clk alone count.
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst ne $::divider_flop && [lmap clock [get_property $pin clocks] {get_name $clock}] eq {core_clk}} {
    lappend clock_sinks [sta::sta_to_db_pin $pin]
    lappend sink_pins $pin
  }
}
foreach master $macro_masters {
  foreach cell [get_cells -hierarchical * -filter "ref_name==$master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq {core_clk}} {
        lappend clock_sinks [sta::sta_to_db_pin $pin]
        lappend sink_pins $pin
      }
    }
  }
}
if {[llength $clock_sinks] == 0} {
  error "clock_swap: no core_clk sinks"
}

# TREE PATHS
set sink_cells {}
set cell_count {}
foreach iterm $clock_sinks {
  set cells [clock_path_cells $iterm]
  dict set sink_cells $iterm $cells
  foreach inst $cells {
    dict incr cell_count $inst
  }
}
set common {}
dict for {inst count} $cell_count {
  if {$count == [llength $clock_sinks]} {
    lappend common $inst
  }
}

# Cells that clock only the outbound lanes' launch flops. A cell that also clocks other registers stands above the
# lane's leaf net, which carries the launch flops and the forwarded clock together, so a swap there moves both alike.
set lane_count {}
set lane_flops {}
foreach port [get_ports -filter "direction==output" {tx0_* tx1_*}] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm eq "NULL" || [dict exists $lane_flops $inst]} {
      continue
    }
    dict set lane_flops $inst 1
    foreach tree_inst [clock_path_cells $clock_iterm] {
      dict incr lane_count $tree_inst
    }
  }
}
set lane_cells {}
dict for {inst count} $lane_count {
  if {$count == [dict get $cell_count $inst]} {
    dict set lane_cells $inst 1
  }
}
puts "clock_swap: [llength $clock_sinks] core_clk sinks, [llength $common] common tree cells,\
  [dict size $lane_cells] tree cells that clock only the outbound lanes left as they are"

# The clock pin's own arrival reads 0 here, so arrivals are taken from its earliest load, the driving cell's delay
# being outside the block.
set port_loads {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  lappend port_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc sink_arrivals {} {
  global clock_sinks sink_pins port_loads
  set origin [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_max_rise}]]
  set result {}
  foreach iterm $clock_sinks pin $sink_pins {
    dict set result $iterm [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  return $result
}

proc arrival_spread {arrivals} {
  set sorted [lsort -real -stride 2 -index 1 $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end]]
}

proc swap_to {inst vt} {
  set target [vt_variant [$inst getMaster] $vt]
  if {$target eq "NULL" || $target eq [$inst getMaster] || [$inst isDoNotTouch]} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [$target getName]] 0]
  return 1
}

# A faster subtree launches earlier into registers on other branches, so a swap that takes away hold slack
# (total negative hold slack of the loaded corners) is undone.
proc hold_total {} {
  return [sta::format_time [sta::total_negative_slack_cmd min] 2]
}

# COMMON CELLS
set arrivals [sink_arrivals]
lassign [arrival_spread $arrivals] early_sink early late_sink late
puts [format "clock_swap: core_clk sinks %.1f to %.1f ps from the clock pin before" $early $late]
set swaps 0
if {$late > $clock_swap_late} {
  foreach inst $common {
    incr swaps [swap_to $inst SL]
  }
}

# LATE SUBTREES
set fixed {}
set undone 0
for {set step 0} {$step < $clock_swap_steps} {incr step} {
  set arrivals [sink_arrivals]
  lassign [arrival_spread $arrivals] early_sink early late_sink late
  if {$late <= $clock_swap_late && $late - $early <= $clock_swap_skew} {
    break
  }
  set chosen ""
  foreach inst [dict get $sink_cells $late_sink] {
    if {[dict exists $lane_cells $inst] || [dict exists $fixed $inst] || [$inst isDoNotTouch]} {
      continue
    }
    if {![string match *_SL [[$inst getMaster] getName]] && [vt_variant [$inst getMaster] SL] ne "NULL"} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    puts "clock_swap: no cell left above [[$late_sink getInst] getName]"
    break
  }
  set old_vt [regsub {^.*_(L|R|SL)$} [[$chosen getMaster] getName] {\1}]
  set total_before [hold_total]
  swap_to $chosen SL
  dict set fixed $chosen 1
  if {[hold_total] < $total_before - 0.5} {
    swap_to $chosen $old_vt
    incr undone
    continue
  }
  incr swaps
}
set arrivals [sink_arrivals]
lassign [arrival_spread $arrivals] early_sink early late_sink late
puts [format "clock_swap: %d tree cells to SL (%d undone for hold), core_clk sinks %.1f to %.1f ps from the clock pin\
  after, hold TNS %s ps" $swaps $undone $early $late [hold_total]]

# RX PORT REGISTERS
# Sign-off holds the registers on a lane's ports within 50 ps of their mean; the global routing stage buffers the early
# ones, and routing can move them again. Any lane register still more than 40 ps before its lane's mean gets the cells
# above it one step slower, from its leaf upwards, while every register below a cell is that early, with the same hold
# guard and setup guarded too.
proc setup_total {} {
  return [sta::format_time [sta::total_negative_slack_cmd max] 2]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc register_arrivals {clock} {
  set result {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict set result [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $result
}

proc slower_vt {inst} {
  set name [[$inst getMaster] getName]
  foreach {from to} {SL L L R} {
    if {[string match *_$from $name]} {
      return $to
    }
  }
  return ""
}

set rx_swaps 0
foreach clock {rx_fclk0 rx_fclk1} {
  set arrivals [register_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  set below {}
  dict for {iterm arrival} $arrivals {
    foreach inst [clock_path_cells $iterm] {
      dict lappend below $inst $iterm
    }
  }
  dict for {iterm arrival} $arrivals {
    foreach inst [clock_path_cells $iterm] {
      if {$mean - [pin_arrival $iterm] <= 40.0} {
        break
      }
      set early 1
      foreach sink [dict get $below $inst] {
        if {$mean - [pin_arrival $sink] < 20.0} {
          set early 0
          break
        }
      }
      set vt [slower_vt $inst]
      if {!$early || $vt eq "" || [$inst isDoNotTouch]} {
        continue
      }
      set old_vt [regsub {^.*_(L|R|SL)$} [[$inst getMaster] getName] {\1}]
      set hold_start [hold_total]
      set setup_start [setup_total]
      swap_to $inst $vt
      if {[hold_total] < $hold_start - 0.05 || [setup_total] < $setup_start - 0.05} {
        swap_to $inst $old_vt
      } else {
        incr rx_swaps
      }
    }
  }
}
puts "clock_swap: $rx_swaps rx tree cells one step slower for their early port registers"

# RX TREE INSERTION
# The own clock report holds each lane's tree within 150 ps of its clock pin at SS, and rx_fclk0 came to 153.6 ps in
# run final-28, at the FIFO entries behind their clock gates. While the latest register is more than 144 ps after the
# earliest load of the clock pin, the deepest cell above it that is not SL goes to SL, one at a time, with the hold
# and setup guards of the pass above. Arrivals here carry the constraints' 5% late derate, which the report leaves out.
set rx_late_aim 144.0
set rx_fast 0
foreach clock {rx_fclk0 rx_fclk1} {
  set loads {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set taken {}
  for {set step 0} {$step < 100} {incr step} {
    set origin [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
    set late -1e9
    dict for {iterm arrival} [register_arrivals $clock] {
      if {($arrival - $origin) / 1.05 > $late} {
        set late [expr {($arrival - $origin) / 1.05}]
        set late_iterm $iterm
      }
    }
    if {$step == 0} {
      set late_before $late
    }
    if {$late <= $rx_late_aim} {
      break
    }
    set chosen ""
    foreach inst [clock_path_cells $late_iterm] {
      if {![dict exists $taken $inst] && ![$inst isDoNotTouch] && ![string match *_SL [[$inst getMaster] getName]]
          && [vt_variant [$inst getMaster] SL] ne "NULL"} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      puts "clock_swap: no cell left above [[$late_iterm getInst] getName]"
      break
    }
    dict set taken $chosen 1
    set old_vt [regsub {^.*_(L|R|SL)$} [[$chosen getMaster] getName] {\1}]
    set hold_start [hold_total]
    set setup_start [setup_total]
    swap_to $chosen SL
    if {[hold_total] < $hold_start - 0.05 || [setup_total] < $setup_start - 0.05} {
      swap_to $chosen $old_vt
    } else {
      incr rx_fast
    }
  }
  puts [format "clock_swap: %s latest register %.1f ps from the clock pin's first load before, %.1f ps after" $clock \
    $late_before $late]
}
puts "clock_swap: $rx_fast rx tree cells to SL for insertion"

# CORE_CLK PORT REGISTERS
# Sign-off holds every register on a core_clk port path within 5% of the period (44.4 ps) of the mean clock arrival
# of all core_clk registers (the mean that the constraints' port budgets count from; clock gates, the divider and the
# SRAMs are left out), at each corner. The port registers are those that launch to a core_clk-timed output (the
# descriptor port's ready, cfg_phase, the scan outputs and both outbound lanes, whose launch flops share their leaf
# with the forwarded clock) and those that capture from a core_clk-timed input (the descriptor port and the scan
# inputs). In run final-21 the tx1 lane's launch flops sat 62.6 ps before that mean at SS, with the subtree above them
# (the pull queue's prefetch entries, the pacer's release entries, the ring's movers), and in shift the tx1 outputs
# missed hold against the mean by up to 2.4 ps at FF. A port register more than 36 ps before the mean (late arrivals,
# which spread about 5% wider than the midway arrivals that sign-off takes) gets the tree cells above it one step
# slower, from its leaf upwards. A cell is taken only while no port register below it would come more than 36 ps
# after the mean and the spread of the core_clk sinks stays within what it was when the pass began, and each swap keeps
# the hold and setup guards of the rx pass. The subtree above tx1 also clocks some of the latest sinks, so a bound of
# 20 ps after the mean on every sink below (run eco-port-3), then one on the latest sink (run eco-port-4) and then one
# on the spread after each swap (run eco-port-5: 78.7 to 82.0 ps, where the pass had begun at 93.3 ps) stopped the pass
# at that subtree's delay buffer, with tx1 49.4 ps before the mean at SS after the ECO. The earliest
# registers go first. A cell above a whole outbound lane moves its launch flops and its forwarded clock alike, so the
# lane's window stays, and tx_centre.tcl centres it afterwards. The lane's leaf buffer stays as it is: taken from L to
# R in run eco-port-2 it moved tx1 by 15 ps but widened the spread of the lane's bits, and the lane window at SS fell
# from -0.15 to -0.98 ps.
set core_register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq $::divider_flop || [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq {core_clk}} {
    lappend core_register_pins $pin
  }
}
proc core_mean {} {
  global core_register_pins
  set arrivals [lmap pin $core_register_pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}
set port_inputs [get_ports {desc_valid desc_data[*] scan_in[*]}]
set port_outputs [get_ports {desc_ready cfg_phase scan_out[*] tx0_data[*] tx1_data[*]}]
set port_register_pins {}
foreach pin [concat [get_fanout -from $port_inputs -flat -endpoints_only] \
    [get_fanin -to $port_outputs -flat -startpoints_only]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [string match ICG* [[$inst getMaster] getName]] || $inst eq $::divider_flop} {
    continue
  }
  set clock_pin [get_pins "[$inst getName]/CLK"]
  if {[lmap clock [get_property $clock_pin clocks] {get_name $clock}] ne {core_clk}} {
    continue
  }
  dict set port_register_pins $clock_iterm 1
}
if {[dict size $port_register_pins] == 0 || [llength $core_register_pins] == 0} {
  error "clock_swap: no core_clk port registers found"
}
proc sink_spread {} {
  set arrivals [dict values [sink_arrivals]]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}
proc port_spread {} {
  global port_register_pins
  set mean [core_mean]
  set arrivals [lmap iterm [dict keys $port_register_pins] {pin_arrival $iterm}]
  return [format "core_clk mean %.1f ps, port registers from %.1f ps before to %.1f ps after it" $mean \
    [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
}
set sinks_below {}
foreach iterm $clock_sinks {
  foreach inst [dict get $sink_cells $iterm] {
    dict lappend sinks_below $inst $iterm
  }
}
puts "clock_swap: [dict size $port_register_pins] core_clk port registers of [llength $core_register_pins] core_clk\
  registers, at SS before: [port_spread]"
set port_swaps 0
set spread_start [sink_spread]
for {set round 0} {$round < 2} {incr round} {
  set tried {}
  set by_arrival {}
  foreach iterm [dict keys $port_register_pins] {
    lappend by_arrival [list $iterm [pin_arrival $iterm]]
  }
  foreach entry [lsort -real -index 1 $by_arrival] {
    set iterm [lindex $entry 0]
    foreach inst [dict get $sink_cells $iterm] {
      set mean [core_mean]
      if {$mean - [pin_arrival $iterm] <= 36.0} {
        break
      }
      if {[dict exists $tried $inst]} {
        continue
      }
      dict set tried $inst 1
      set vt [slower_vt $inst]
      if {$vt eq "" || [$inst isDoNotTouch]} {
        continue
      }
      set arrivals [dict values [sink_arrivals]]
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      set old_vt [regsub {^.*_(L|R|SL)$} [[$inst getMaster] getName] {\1}]
      set hold_start [hold_total]
      set setup_start [setup_total]
      swap_to $inst $vt
      set mean [core_mean]
      set below_late -1e9
      foreach sink [dict get $sinks_below $inst] {
        if {[dict exists $port_register_pins $sink]} {
          set below_late [expr {max($below_late, [pin_arrival $sink])}]
        }
      }
      set keep [expr {[hold_total] >= $hold_start - 0.05 && [setup_total] >= $setup_start - 0.05 && \
        $below_late <= $mean + 36.0 && [sink_spread] <= $spread_start + 0.05}]
      if {$keep} {
        incr port_swaps
        puts "clock_swap: [$inst getName] to $vt for [[$iterm getInst] getName]"
      } else {
        puts [format "clock_swap: %s kept at %s for %s: hold TNS %s to %s ps, setup TNS %s to %s ps, latest port\
          register below %.1f ps after the mean, sink spread %.1f to %.1f ps" [$inst getName] $old_vt \
          [[$iterm getInst] getName] $hold_start [hold_total] $setup_start [setup_total] [expr {$below_late - $mean}] \
          $spread [sink_spread]]
        swap_to $inst $old_vt
      }
    }
  }
}
puts [format "clock_swap: %d tree cells one step slower for early core_clk port registers; at SS after: %s; core_clk\
  sink spread %.1f ps before the pass, %.1f ps after" $port_swaps [port_spread] $spread_start [sink_spread]]
