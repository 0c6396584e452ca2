# TIMING ECO: PROCEDURES THAT ITS SESSIONS SHARE
# Sourced after setup.tcl by eco.tcl, eco_hold.tcl and eco_finish.tcl.

# Setup is worst at SS and hold at FF, so with both loaded the worst of the two corners is each check's figure.
proc report_slack {label} {
  puts "eco: $label: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# The constraints take the port budgets from the mean clock arrival when they are read, so they are read again once
# the parasitics are in. Read before them, the budgets counted from arrivals without wire parasitics, and the FF
# session of run final-16 timed scan_in[5] to u_pull_queue.stage_entry[145] at -7.4 ps where sign-off gives +1.6 ps.
# The flow leaves scan_en free, as setup.tcl does.
proc read_constraints_again {} {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
}

# Each instance's master, place and orientation.
proc eco_instances {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Each signal and clock net's pins.
proc eco_nets {} {
  set state {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set state [$net getName] [eco_net_pins $net]
    }
  }
  return $state
}

# Cells that the repair did not touch are locked, so that only new and resized cells move; the incremental global
# routing then routes again what the repair and the legalisation changed.
proc eco_legalise {before_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_insts $name]} {
      continue
    }
    if {[lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
}

# Whether each signal and clock net on the given instances has wires, and which of them have lost theirs since.
proc eco_net_wires {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] [expr {[$net getWire] ne "NULL"}]
      }
    }
  }
  return $nets
}

proc eco_lost_wires {nets} {
  set lost {}
  dict for {name had_wire} $nets {
    if {$had_wire && [[[ord::get_db_block] findNet $name] getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  return $lost
}
