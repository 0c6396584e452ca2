source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
# Detailed routing is most of the run, so these stages take 14 threads where the others take 8.
set_thread_count 14
set stage_dir $::env(STAGE_DIR)

# TIMING ECO ON THE ROUTED DATABASE
# The routed design is extracted, and the remaining misses are repaired on its parasitics in three sessions, each
# with the corners and mode that judge its checks rightly:
#   setup       SS and FF, func (this session): slew and capacitance, the core_clk balance on routed wires, setup at
#               SS, and hold with setup at SS guarded. With both corners loaded OpenSTA gives cfg_clk the slow
#               latency up to the divider at FF too, so cfg_clk paths are left out of this session's hold repair.
#   hold_func   FF alone, func (eco_hold.tcl): hold at the scan inputs, cfg_clk's included.
#   hold_shift  FF alone, shift (eco_hold.tcl): hold at the scan inputs, where shift clocks cfg_clk flops from
#               core_clk through the divider's test multiplexer, and at the rx capture flops, whose data ports have
#               no minimum delay in shift.
# Only new, resized and moved cells are placed again, and only the nets whose pins changed or whose cells moved lose
# their wires; eco_finish.tcl then routes those nets in the existing layout and reports the slack after the ECO.
source [file dirname [info script]]/eco_common.tcl

# NET NAMES
# A net named like an instance shares that name in the SPEF's name map, so OpenSTA reads the net's nodes as pins of
# the instance and leaves its parasitics out (STA-1652). Such a net takes a suffix before extraction, as in final.tcl.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    puts "eco: net $name renamed $new_name"
  }
}

# PARASITICS
# Extraction drops the router's patches from the database, so it runs in a session of its own on a copy (without
# patches the sign-off routing check found 26,000 minimum-area markers). The platform has one extraction model, so
# one SPEF serves both corners, read for each.
write_db $stage_dir/routed.odb
set ::env(EXTRACT_DB) $stage_dir/routed.odb
set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
set ::env(EXTRACT_SPEF) $stage_dir/routed.spef
exec openroad -no_init -exit -threads 14 [file dirname [info script]]/extract.tcl > $stage_dir/extract.log 2>@1
# The resizer takes a routed design's parasitics as read and estimates each net that it changes from global routes.
# An estimate_parasitics call ahead of read_spef leaves it with a mixed state that it refuses (EST-0104).
foreach corner $corners {
  read_spef -corner $corner $stage_dir/routed.spef
}
read_constraints_again

# The outbound lane window is balanced by hand after the tree, so repair leaves those pins alone as before.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
report_slack "routed"

# ECO MODES
#   ECO_REPAIR=0     passes the routed design on as it is, with its slack reported;
#   ECO_REPAIR=swap  brings the core_clk tree's late sinks forward and its early port registers back towards the mean
#                    of the core_clk registers, and then mends setup at SS, by threshold-voltage swaps alone
#                    (clock_swap.tcl, then the data paths, then skew_swap.tcl at the failing registers' clock
#                    leaves). The L, R and SL variants of a cell have the same outline and pins (the kit's cell
#                    abstracts differ only in their implant layers), so a swap leaves every wire as routed and needs
#                    no routing; the stage fails if any cell was added or moved. Hold is mended by the clock leaf
#                    swaps of skew_swap.tcl and then by data path cells one step slower (hold_swap.tcl), each with
#                    setup guarded, then in sessions of FF alone in each mode (eco_hold_swap.tcl, in shift with the
#                    capture-side swaps of capture_swap.tcl). Last, each outbound lane's clock chain takes the
#                    thresholds that centre the lane at SS and FF on the routed parasitics (tx_centre.tcl);
#   ECO_REPAIR=full  the repair sessions below with new cells, and the routing of the changes, which visits the whole
#                    die like a full detailed routing (runs/020).
set eco_mode $::env(ECO_REPAIR)
if {$eco_mode eq "0"} {
  puts "eco: no changes (ECO_REPAIR $eco_mode)"
  file copy -force $stage_dir/routed.odb $::env(STAGE_OUTPUT)
  source [file dirname [info script]]/report.tcl
  exit
}
if {$eco_mode eq "swap"} {
  set before_insts [eco_instances]
  # The outbound launch flops keep their threshold, which the lane window rests on. Hold swaps could otherwise take
  # one as the launch register of its scan path.
  foreach bterm [$block getBTerms] {
    if {[string match {tx[01]_data*} [$bterm getName]]} {
      [[[$bterm getNet] getFirstOutput] getInst] setDoNotTouch 1
    }
  }
  proc hold_worst {} {
    return [sta::format_time [sta::worst_slack_cmd min] 1]
  }
  # cfg_clk hold with both corners loaded reads the slow latency up to the divider (the header above); it is set
  # aside in this session's hold figures only, which the swaps do not judge.
  set_false_path -hold -from [get_clocks cfg_clk]
  set_false_path -hold -to [get_clocks cfg_clk]
  set hold_before [hold_worst]
  # The resizer marks the nets of a swapped cell for global routing and needs the incremental session open, and ending
  # that session removed the detailed wires of those nets (54 nets in run eco-swap-2). This session therefore only
  # chooses the swaps; eco_swap.tcl applies them to the routed database in a session without global routing.
  global_route -start_incremental
  source [file dirname [info script]]/divider_flop.tcl
  source [file dirname [info script]]/clock_swap.tcl
  report_slack "core_clk tree swapped"
  # The last gasp phase sizes cells up even with a swap sequence (one AO221x1 to x2 in run eco-swap-1), so it is skipped.
  proc swap_setup {} {
    repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
  }
  swap_setup
  report_slack "setup swapped"
  # What the data paths cannot make up is taken from the clock leaves of the failing registers (skew_swap.tcl), and
  # the data paths are swapped again against the new arrivals.
  set skew_swap_check setup
  source [file dirname [info script]]/skew_swap.tcl
  swap_setup
  report_slack "clock leaves and setup swapped"
  # Hold takes the same leaf swaps the other way, with setup guarded; new cells would need routing.
  set skew_swap_check hold
  source [file dirname [info script]]/skew_swap.tcl
  report_slack "clock leaves swapped for hold"
  # What the leaves cannot mend is taken from the data paths, one Vt step slower, with setup guarded (hold_swap.tcl).
  source [file dirname [info script]]/hold_swap.tcl
  report_slack "data paths swapped for hold"
  source [file dirname [info script]]/slew_swap.tcl
  report_slack "slew drivers swapped"
  # HOLD AT FF IN EACH MODE
  # Sessions of FF alone, in func with cfg_clk included, in shift, in func again and in shift again, choose hold swaps
  # (eco_hold_swap.tcl), each on the database that the sessions before it leave. The two modes share the cfg_clk tree
  # below the divider's test multiplexer and every core_clk leaf, and this session sets cfg_clk hold aside, so
  # sessions of one mode alone moved the hold misses to the other (runs final-22 and final-23). A session of the other
  # mode therefore times each session's swaps there (eco_hold_verify.tcl): after the first three, a swap passes if it
  # costs the other mode less hold TNS than it gained in its own, and the next session of the other mode repairs that
  # cost; after the last, only a swap that costs the other mode nothing passes. This session then keeps each passed
  # swap only if its own setup and hold TNS lose nothing.
  foreach {label pass sdc other_pass other_sdc verify_net} [list \
      func func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) 1 \
      shift shift $::env(SHIFT_SDC) func $::env(FUNC_SDC) 1 \
      func_after_shift func $::env(FUNC_SDC) shift $::env(SHIFT_SDC) 1 \
      shift_after_func shift $::env(SHIFT_SDC) func $::env(FUNC_SDC) 0] {
    write_db $stage_dir/hold_in_$label.odb
    # A cell whose swap the other mode refused is held in the session's next try, which then looks for a swap that
    # the other mode takes: in run final-24 the second func session mended its endpoints by leaf swaps first, shift
    # refused three of them, and the session had chosen nothing else for those endpoints. Three tries at most; the
    # last try's passed swaps are the session's.
    set held {}
    for {set try 1} {$try <= 3} {incr try} {
      set handle [open $stage_dir/hold_held_$label.txt w]
      puts -nonewline $handle [join $held \n]
      close $handle
      exec env STAGE_INPUT=$stage_dir/hold_in_$label.odb FLOW_CORNERS=fast FUNC_SDC=$sdc ECO_PASS=$pass \
        CLOCK_TREE_BUILT=1 ECO_SPEF=$stage_dir/routed.spef HOLD_SWAPS=$stage_dir/hold_chosen_$label.txt \
        HOLD_HELD=$stage_dir/hold_held_$label.txt openroad -no_init -exit -threads 8 \
        [file dirname [info script]]/eco_hold_swap.tcl > $stage_dir/hold_${label}_$try.log 2>@1
      exec env STAGE_INPUT=$stage_dir/hold_in_$label.odb FLOW_CORNERS=fast FUNC_SDC=$other_sdc ECO_PASS=$other_pass \
        CLOCK_TREE_BUILT=1 ECO_SPEF=$stage_dir/routed.spef HOLD_SWAPS=$stage_dir/hold_chosen_$label.txt \
        HOLD_SWAPS_KEPT=$stage_dir/hold_swaps_$label.txt HOLD_SWAPS_REFUSED=$stage_dir/hold_refused_$label.txt \
        VERIFY_NET=$verify_net openroad -no_init -exit -threads 8 [file dirname [info script]]/eco_hold_verify.tcl \
        > $stage_dir/verify_${label}_$try.log 2>@1
      set handle [open $stage_dir/hold_refused_$label.txt]
      set refused [lsearch -all -inline -not [split [read $handle] \n] {}]
      close $handle
      puts "eco: hold at FF in $label, try $try: [llength $held] cells held, [llength $refused] swaps refused in\
        $other_pass"
      if {[llength $refused] == 0} {
        break
      }
      set held [concat $held $refused]
    }
    set handle [open $stage_dir/hold_swaps_$label.txt]
    set kept 0
    set chosen 0
    foreach line [lsearch -all -inline -not [split [read $handle] \n] {}] {
      lassign $line name master
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
        continue
      }
      incr chosen
      set old [[$inst getMaster] getName]
      set setup_before [check_total setup]
      set hold_before_swap [check_total hold]
      replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
      if {[check_total setup] >= $setup_before - 0.05 && [check_total hold] >= $hold_before_swap - 0.05} {
        incr kept
      } else {
        replace_cell [get_cells $name] [lindex [get_lib_cells $old] 0]
      }
    }
    close $handle
    puts "eco: hold at FF in $label: $chosen swaps chosen and kept in $other_pass, $kept kept, see hold_${label}_*.log\
      and verify_${label}_*.log"
  }
  report_slack "hold swapped at FF in each mode"

  # The outbound lanes are centred last, on the arrivals that the swaps above leave (tx_centre.tcl).
  source [file dirname [info script]]/tx_centre.tcl
  puts "eco: worst hold at SS and FF with cfg_clk aside $hold_before ps before the swaps, [hold_worst] ps after"
  source [file dirname [info script]]/report.tcl

  set handle [open $stage_dir/swaps.txt w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before_insts $name]} {
      error "eco: swap mode added $name"
    }
    lassign [dict get $before_insts $name] old_master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      error "eco: swap mode moved $name"
    }
    if {$old_master ne $master} {
      if {[regsub {_(L|R|SL)$} $old_master ""] ne [regsub {_(L|R|SL)$} $master ""]} {
        error "eco: swap mode changed $name from $old_master to $master, not a threshold-voltage swap"
      }
      puts $handle [list $name $master]
      incr swapped
    }
  }
  close $handle
  if {[dict size $before_insts] != [llength [$block getInsts]]} {
    error "eco: swap mode changed the instance count"
  }
  puts "eco: $swapped swaps chosen"
  exec env STAGE_INPUT=$stage_dir/routed.odb SWAP_LIST=$stage_dir/swaps.txt STAGE_OUTPUT=$::env(STAGE_OUTPUT) \
    openroad -no_init -exit [file dirname [info script]]/eco_swap.tcl > $stage_dir/swap.log 2>@1
  puts "eco: swaps applied to the routed database, see swap.log"
  exit
}
if {$eco_mode ne "full"} {
  error "eco: unknown ECO_REPAIR $eco_mode (0, swap or full)"
}

# STATE BEFORE THE ECO
# Each instance's master and place, and each net's pins, for eco_finish.tcl to find the nets that the ECO changed.
set before_insts [eco_instances]
set handle [open $stage_dir/before.tcl w]
puts $handle [list set ::eco_before_insts $before_insts]
puts $handle [list set ::eco_before_nets [eco_nets]]
close $handle

# SETUP SESSION
# The incremental global routing session starts from the route stage's guides, which the database keeps, so only the
# nets that the repair changes get new guides. A full global route here gave every net new guides, and the detailed
# router then took every net as new (run eco-2).
remove_fillers
global_route -start_incremental

# Long routed nets on weak drivers break the slew limit at SS (375 ps on one AO21x1 in the second full pass).
repair_design

# CLOCK TREES ON ROUTED WIRES
# The resizer's first command in the session sets up its parasitics from the extracted ones; insert_buffer ahead of
# it stopped with EST-0104, so the clock work follows repair_design.
# The global routing stage balanced core_clk on global routes, and routing spreads the sinks again (core_clk skew
# 110.5 ps at SS in the own clock report of run final-4). balance_routed.tcl splits slow clock nets, balances
# core_clk once more on the extracted arrivals (it only delays early subtrees, so the latest arrival stays), gives the
# divider flop a buffer of its own and brings the rx capture flops nearer their domain's mean arrival. It needs the
# divider flop.
source [file dirname [info script]]/divider_flop.tcl
source [file dirname [info script]]/balance_routed.tcl
report_slack "clock balanced on routed wires"

# RX PORT REGISTERS OFF THEIR DOMAIN'S MEAN, on routed wires (rx_registers.tcl).
set rx_register_prefix eco
source [file dirname [info script]]/rx_registers.tcl

# Nets that the repair changes are timed on global routes until they are routed; 10 ps of setup margin covers the
# difference.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
report_slack "setup repaired"
# cfg_clk paths are left to the FF session (the header above); the exception is this repair's only.
set_false_path -hold -from [get_clocks cfg_clk]
set_false_path -hold -to [get_clocks cfg_clk]
repair_timing -hold -hold_margin 5 -verbose
report_slack "hold repaired, cfg_clk paths aside"
eco_legalise $before_insts
write_db $stage_dir/setup.odb

# HOLD SESSIONS AND ROUTING
set env_base [list STAGE_DIR=$stage_dir ECO_SPEF=$stage_dir/routed.spef CLOCK_TREE_BUILT=1]
exec env {*}$env_base FLOW_CORNERS=fast ECO_PASS=func STAGE_INPUT=$stage_dir/setup.odb \
  STAGE_OUTPUT=$stage_dir/hold_func.odb openroad -no_init -exit [file dirname [info script]]/eco_hold.tcl \
  > $stage_dir/hold_func.log 2>@1
exec env {*}$env_base FLOW_CORNERS=fast ECO_PASS=shift FUNC_SDC=$::env(SHIFT_SDC) \
  STAGE_INPUT=$stage_dir/hold_func.odb STAGE_OUTPUT=$stage_dir/hold_shift.odb \
  openroad -no_init -exit [file dirname [info script]]/eco_hold.tcl > $stage_dir/hold_shift.log 2>@1
exec env {*}$env_base "FLOW_CORNERS=slow fast" STAGE_INPUT=$stage_dir/hold_shift.odb \
  openroad -no_init -exit [file dirname [info script]]/eco_finish.tcl > $stage_dir/finish.log 2>@1
puts "eco: hold sessions and routing done, see hold_func.log, hold_shift.log and finish.log"
