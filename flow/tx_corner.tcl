# OUTBOUND LANE CLOCK CHAINS AT ONE CORNER
# Run by tx_centre.tcl in a session of one corner: with SS and FF loaded together OpenSTA gives the forwarded clocks
# the latency of the other corner (tx0 late slack -207.0 ps at SS on the routed design of run final-9, -2.5 ps in a
# session of SS alone). Every threshold variant of each lane's clock chain is timed, and each line of CENTRE_OUT gives
# the lane, the masters in chain order and the late and early slack of the lane's data pins.
source [file dirname [info script]]/setup.tcl
read_spef $::env(CENTRE_SPEF)
source [file dirname [info script]]/tx_chain.tcl

# A swap on the forwarded clock path leaves the generated clock's source latency as it was until timing is updated
# in full (+5.1 ps of late slack at SS against -2.5 ps left by the incremental update, for one chain buffer of run
# final-9 taken from L to R).
proc lane_slacks {lane} {
  sta::find_timing_cmd 1
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_ports tx${lane}_data[*]] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "tx_corner: no $delay path to tx${lane}_data"
    }
    lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}

set handle [open $::env(CENTRE_OUT) w]
foreach lane {0 1} {
  set chain [tx_chain $lane]
  set choices {{}}
  foreach inst $chain {
    set next {}
    foreach choice $choices {
      foreach master [tx_variants $inst] {
        lappend next [concat $choice [list $master]]
      }
    }
    set choices $next
  }
  foreach choice $choices {
    foreach inst $chain master $choice {
      tx_swap $inst $master
    }
    puts $handle [list $lane $choice {*}[lane_slacks $lane]]
  }
  puts "tx_corner: lane $lane, [llength $chain] chain cells, [llength $choices] variants timed"
}
close $handle
