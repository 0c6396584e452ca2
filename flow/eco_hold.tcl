# TIMING ECO: HOLD AT FF IN ONE MODE
# Run by eco.tcl after its setup session, once with the functional constraints (ECO_PASS func) and once with the
# shift constraints (ECO_PASS shift, which eco.tcl passes as FUNC_SDC), each with the FF corner alone, so that
# cfg_clk's latency is the fast one. setup.tcl leaves scan_en free as in every flow session, so the clock gates pass
# their edges and every scan input is timed.
#
# Only the scan inputs and the rx capture flops' data inputs are repaired here. Their setup is not at stake: a scan
# input is a shift path with over 280 ps of setup slack at SS, and the rx capture flops' ports keep over 180 ps of
# slack in the lane table. Every other endpoint's hold was repaired in the setup session with setup at SS guarded,
# which a session with FF alone cannot guard, so those endpoints are set aside here by an exception of this session
# only; sign-off's constraints time them all.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/eco_common.tcl
set stage_dir $::env(STAGE_DIR)
set pass $::env(ECO_PASS)

# Nets that the setup session changed are not in the SPEF, and their cells are unplaced in it; the resizer estimates
# each net that this session changes from global routes.
read_spef $::env(ECO_SPEF)
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
report_slack "$pass, FF, routed parasitics with the setup session's changes"

# ENDPOINTS OF THIS SESSION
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
  error "eco_hold: no scan input or rx capture input found"
}
set_false_path -hold -to $aside
set_false_path -hold -to [all_outputs]
puts "eco_hold: $pass: $kept scan and rx capture inputs repaired, [llength $aside] register inputs and every output\
  set aside"

global_route -start_incremental
set before_insts [eco_instances]
# Shift clocks the rx data ports with no minimum delay, and its rx capture misses were worse at TT than at FF in run
# final-4 (-7.0 against -6.5 ps), so the shift session takes the larger margin.
set margin [expr {$pass eq "shift" ? 10 : 8}]
repair_timing -hold -hold_margin $margin -verbose
report_slack "$pass, hold repaired at the scan and rx capture inputs"
eco_legalise $before_insts
write_db $::env(STAGE_OUTPUT)
