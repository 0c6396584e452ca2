# OUTBOUND LANE TRIM AT ONE CORNER
# Run by lane.tcl in a session of one corner, since with SS and FF loaded together OpenSTA gives the forwarded clocks
# the latency of the other corner (tx_corner.tcl). Lines of LANE_OUT, for each lane in LANE_LANES:
#   chain LANE MASTERS LATE EARLY REF_LATE REF_EARLY  every variant of the lane's clock chain (below), in chain
#       order, with the worst late and early slack of the lane's data pins and the slacks of the lane's first pin
#   bit LANE PORT MASTER LATE EARLY  each data pin's late and early slack with its port buffer of that master: every
#       port buffer of the lane takes each threshold in its own size, and then each size of LANE_SIZES, at once
# With LANE_VERIFY set, the design as it stands: lane LANE LATE EARLY, and bit LANE PORT MASTER LATE EARLY.
source [file dirname [info script]]/setup.tcl
read_spef $::env(LANE_SPEF)
source [file dirname [info script]]/tx_chain.tcl

# A swap on the forwarded clock path leaves the generated clock's source latency as it was until timing is updated
# in full (tx_corner.tcl).
proc lane_slacks {lane} {
  sta::find_timing_cmd 1
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -to [get_ports "tx${lane}_data\[*\]"] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "lane_corner: no $delay path to tx${lane}_data"
    }
    lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}

# A path end is read at once: the next search frees it.
proc port_slacks {port} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -to $port -path_delay $delay]
    if {[llength $paths] == 0} {
      error "lane_corner: no $delay path to [get_full_name $port]"
    }
    lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
  }
  return $slacks
}

# The buffer that drives a data pin
proc port_buffer {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "lane_corner: [get_full_name $port] is not driven by a port buffer"
  }
  return [$driver getInst]
}

proc with_vt {master vt} {
  return [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt]
}

set handle [open $::env(LANE_OUT) w]
foreach lane $::env(LANE_LANES) {
  set ports [get_ports "tx${lane}_data\[*\]"]
  if {[llength $ports] != 72} {
    error "lane_corner: lane $lane has [llength $ports] data pins, not 72"
  }
  set buffers [lmap port $ports {port_buffer $port}]
  set own [lmap inst $buffers {[$inst getMaster] getName}]
  if {[info exists ::env(LANE_VERIFY)]} {
    puts $handle [list lane $lane {*}[lane_slacks $lane]]
    foreach port $ports inst $buffers {
      puts $handle [list bit $lane [get_full_name $port] [[$inst getMaster] getName] {*}[port_slacks $port]]
    }
    continue
  }

  # PORT BUFFERS
  # A port buffer moves its own bit only, so every buffer of the lane takes each variant at once. The parasitics are
  # those of the buffer's wires as routed, so a size whose outline differs is an estimate until it is placed and
  # routed.
  set trials {}
  foreach vt {L R SL} {
    lappend trials [lmap master $own {with_vt $master $vt}]
  }
  foreach size $::env(LANE_SIZES) {
    lappend trials [lrepeat [llength $own] $size]
  }
  foreach trial $trials {
    foreach inst $buffers master $trial {
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "lane_corner: the kit has no $master"
      }
      tx_swap $inst $master
    }
    sta::find_timing_cmd 1
    foreach port $ports inst $buffers {
      puts $handle [list bit $lane [get_full_name $port] [[$inst getMaster] getName] {*}[port_slacks $port]]
    }
  }
  foreach inst $buffers master $own {
    tx_swap $inst $master
  }

  # CLOCK CHAIN
  # Every threshold variant of the chain, and the clock pin's buffer (the chain's last cell) in each size of
  # LANE_SIZES too: the chain's threshold variants move the clock several times as far at SS as at FF, and a size
  # step of the buffer 1.3 to 2 times as far, so that together they move the clock at the two corners apart.
  set first [lindex $ports 0]
  set chain [tx_chain $lane]
  set choices {{}}
  foreach inst $chain {
    set masters [tx_variants $inst]
    if {$inst eq [lindex $chain end]} {
      foreach size $::env(LANE_SIZES) {
        if {[lsearch -exact $masters $size] < 0} {
          lappend masters $size
        }
      }
    }
    set next {}
    foreach choice $choices {
      foreach master $masters {
        lappend next [concat $choice [list $master]]
      }
    }
    set choices $next
  }
  foreach choice $choices {
    foreach inst $chain master $choice {
      tx_swap $inst $master
    }
    puts $handle [list chain $lane $choice {*}[lane_slacks $lane] {*}[port_slacks $first]]
  }
  puts "lane_corner: lane $lane, [llength $chain] chain cells, [llength $choices] variants timed,\
    [llength $buffers] port buffers in [llength $trials] variants"
}
close $handle
