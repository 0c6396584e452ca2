source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
set stage_dir $::env(STAGE_DIR)
set grt_pass $::env(GRT_PASS)

# GLOBAL ROUTING WITH TIMING REPAIR
# The design is judged on global-route parasitics before detailed routing starts, so that the tree balance and the
# setup and hold repair see wires as the router lays them rather than the placement estimate. The stage runs in five
# sessions, each on the one before's database, and each routes globally afresh from its input:
#   setup      SS: slew and capacitance repair, the core_clk balance on global-routed wires, the rx port registers
#              brought near their lane's mean, setup repair;
#   hold       SS and FF: hold repair with setup at SS guarded;
#   hold_fast  FF alone: hold repair of what remains. cfg_clk hold is judged here, since with both corners loaded
#              OpenSTA gives cfg_clk the slow latency up to the divider at the fast corner (the setup of this file);
#   hold_shift FF alone with the shift constraints: hold at the scan inputs and the rx capture inputs, which only shift
#              times rightly (the shift constraints clock cfg_clk flops from core_clk through the divider's test
#              multiplexer and give the rx data ports no minimum delay);
#   final      SS: slew repair with margin and setup repair of what the hold buffers took, and the stage's report.
#              Detailed routing starts from this session's guides.
# The margins cover what routing took from the global-route figures in run final-5: setup ended at +5.2 ps here and at
# -27.2 ps routed, func hold at +12.0 ps here and -6.4 ps routed, and the worst slews passed 320 ps only once routed.
proc report_slack {label} {
  puts "route_global: $label: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Cells that repair adds or moves are legalised and their nets routed again in the same global routing.
proc legalise {label} {
  global stage_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$label.rpt
  estimate_parasitics -global_routing
}

# The outbound lane window is balanced by hand after the tree, so repair leaves those pins alone.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]

tee -file $stage_dir/congestion_$grt_pass.txt \
  [list global_route -congestion_report_file $stage_dir/congestion_$grt_pass.rpt -verbose]
estimate_parasitics -global_routing
report_slack "$grt_pass, global-routed"

switch $grt_pass {
  setup {
    # Long global-routed nets on weak drivers, the scan enable tree among them, against the slew limit at SS.
    repair_design
    legalise repair_design
    report_slack "slew and capacitance repaired"
    # CORE CLOCK BALANCE ON GLOBAL-ROUTED WIRES
    # The routed-wire balance of the ECO stage, here on global routes: slow clock nets split at their loads, early
    # subtrees delayed into the window below the latest arrival, the divider flop on a buffer of its own and the rx
    # capture flops brought near their domain's mean.
    source [file dirname [info script]]/divider_flop.tcl
    source [file dirname [info script]]/balance_routed.tcl
    legalise balance
    report_slack "core_clk balanced"
    set rx_register_prefix grt
    source [file dirname [info script]]/rx_registers.tcl
    legalise rx_registers
    report_slack "rx port registers balanced"
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -verbose
    legalise setup
  }
  hold {
    # With both corners loaded, cfg_clk's latency up to the divider is taken wrongly, and cfg_clk paths read hold
    # misses of up to 133.2 ps (the setup session's database of run grt-1, placement estimates), where the tree stage's
    # sessions of one corner each had at least +10.0 ps. cfg_clk paths are therefore left to the FF session. The
    # exception is this session's only; the sign-off constraints time every cfg_clk path.
    set_false_path -from [get_clocks cfg_clk]
    set_false_path -to [get_clocks cfg_clk]
    # Scan inputs are left to the shift session, which times them rightly. With 22 ps, 9,397 endpoints were within
    # reach in the first try of run final-6 (747 with 12 ps in run final-5), and no scan input missed func hold once
    # routed in run final-5.
    set_false_path -hold -to [get_pins */SI]
    repair_timing -hold -hold_margin 22 -verbose
    legalise hold
  }
  hold_fast {
    set_false_path -hold -to [get_pins */SI]
    repair_timing -hold -hold_margin 22 -verbose
    legalise hold_fast
  }
  hold_shift {
    # Only the scan inputs and the rx capture flops' data inputs are repaired here. Their setup is not at stake: a scan
    # input is a shift path with over 280 ps of setup slack at SS, and the rx capture flops' ports keep over 180 ps of
    # slack in the lane table. Every other endpoint's hold was repaired in the sessions before with setup at SS
    # guarded, which a session with FF alone cannot guard, so those endpoints are set aside by an exception of this
    # session only; sign-off's constraints time them all.
    set kept 0
    set aside {}
    foreach pin [all_registers -data_pins] {
      set name [get_full_name $pin]
      if {[string match */SI $name] || [string match {u_rx_lane[01].capture_*/D} $name]} {
        incr kept
      } else {
        lappend aside $pin
      }
    }
    if {$kept == 0} {
      error "route_global: no scan input or rx capture input found"
    }
    set_false_path -hold -to $aside
    set_false_path -hold -to [all_outputs]
    puts "route_global: hold_shift: $kept scan and rx capture inputs repaired, [llength $aside] register inputs and\
      every output set aside"
    repair_timing -hold -hold_margin 15 -verbose
    legalise hold_shift
  }
  final {
    # The routed slews ran up to 400 ps at SS on nets that passed 320 ps here (run final-5), and with a fifth to
    # spare still up to 342.8 ps at SS and 363.3 ps at FF (run final-6). Those nets have many loads in a small box,
    # routed on M1 to M3: their far pins read 252 ps here at SS and 259 ps at FF, so routing added up to 40%. The slew
    # limit is therefore taken with 35% to spare (208 ps here) and the capacitance limit with a fifth. On final-7's
    # database the worst slew here fell from 255.5 to 213.3 ps at SS and from 259.0 to 203.5 ps at FF, for 369
    # buffers, with setup after this session unchanged (run grt-slew-1). A fanout bound of 24 instead buffered 827 nets
    # without regard to timing and took setup to -211.5 ps, and was dropped.
    repair_design -slew_margin 35 -cap_margin 20
    legalise repair_design_final
    report_slack "slew and capacitance repaired with margin"
    repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_buffer_removal -verbose
    legalise final
  }
  default {
    error "route_global: unknown pass $grt_pass"
  }
}
check_placement
global_connect
report_slack "$grt_pass, repaired"
source [file dirname [info script]]/report.tcl
write_db $::env(STAGE_OUTPUT)
