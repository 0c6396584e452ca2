# TIMING ECO: HOLD SWAPS AT FF IN ONE MODE
# Run by eco.tcl in swap mode, in a session of FF alone with the mode's constraints (FUNC_SDC), on the database that
# the main session's swaps give. The main session loads SS and FF in func, where cfg_clk reads the slow latency at FF
# and its hold paths are set aside, and shift is not loaded at all (run final-10: core_ready to
# u_axi_slave.awready_q missed hold by 0.6 ps at FF in shift). This session mends hold by the clock leaf swaps of
# skew_swap.tcl and the data path swaps of hold_swap.tcl, in shift also by the capture-side swaps of
# capture_swap.tcl, and writes the swaps it chose to HOLD_SWAPS. The main
# session keeps each only if setup and hold there lose nothing.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/eco_common.tcl
read_spef $::env(ECO_SPEF)
read_constraints_again

# HOLD MARGIN
# The kit has one extraction rule set, so FF is timed on the slow corner's wire RC. With every wire R and C 10%
# smaller, hold at FF fell by 1.7 to 5.7 ps at the endpoints that then missed (study holdrc-1 on run final-16), so
# these sessions choose their swaps against 6 ps more hold uncertainty than the constraints give. The main session
# keeps a swap only if its setup and hold totals, timed without the margin, lose nothing.
set_clock_uncertainty -hold 14 [all_clocks]
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
set before [eco_instances]
report_slack "FF $::env(ECO_PASS) before"
set skew_swap_check hold
source [file dirname [info script]]/skew_swap.tcl
source [file dirname [info script]]/hold_swap.tcl
if {$::env(ECO_PASS) eq "shift"} {
  source [file dirname [info script]]/capture_swap.tcl
}
report_slack "FF $::env(ECO_PASS) after"
set handle [open $::env(HOLD_SWAPS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [lindex [dict get $before [$inst getName]] 0]} {
    puts $handle [list [$inst getName] $master]
  }
}
close $handle
