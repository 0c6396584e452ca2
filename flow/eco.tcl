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

# The outbound lane window is balanced by hand after the tree, so repair leaves those pins alone as before.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
report_slack "routed"

# ECO_REPAIR=0 passes the routed design on as it is, with its slack reported.
if {$::env(ECO_REPAIR) == 0} {
  puts "eco: no changes (ECO_REPAIR $::env(ECO_REPAIR))"
  file copy -force $stage_dir/routed.odb $::env(STAGE_OUTPUT)
  source [file dirname [info script]]/report.tcl
  exit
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

# RX PORT REGISTERS OFF THEIR DOMAIN'S MEAN
# balance_routed.tcl brings the capture flops near their lane's mean; sign-off holds every register on a port path
# there, and in run final-4 u_rx_lane1.enable_rx was 61.1 ps before rx_fclk1's mean (50 ps allowed). Every other
# register of a lane clock that arrives more than 35 ps before the mean gets buffers ahead of it, at its own place.
foreach lane {0 1} {
  set clock rx_fclk$lane
  set arrivals {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [tree_pin $iterm]
    if {[lmap c [get_property $pin clocks] {get_name $c}] ne [list $clock]} {
      continue
    }
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    error "eco: no registers found for $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  set early_count 0
  dict for {name arrival} $arrivals {
    set need [expr {$mean - 35.0 - $arrival}]
    if {$need <= 0} {
      continue
    }
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set pin [tree_pin [$inst findITerm CLK]]
    for {set step 0} {$step < int(ceil($need / $buffer_delay))} {incr step} {
      set buffer eco_rx${lane}_register_delay_${inserted}
      insert_buffer -load_pins $pin -buffer_cell $balance_buffer -location $location -buffer_name $buffer \
        -net_name ${buffer}_net
      incr inserted
    }
    incr early_count
    puts [format "eco: %s register %s %.1f ps before the mean, then %.1f ps" $clock $name [expr {$mean - $arrival}] \
      [expr {$mean - [get_property $pin arrival_max_rise]}]]
  }
  puts "eco: $clock: $early_count registers more than 35 ps before the mean of [dict size $arrivals]"
}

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
