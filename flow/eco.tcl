source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
# Detailed routing is most of the run, so these stages take 14 threads where the others take 8.
set_thread_count 14
set stage_dir $::env(STAGE_DIR)

# TIMING ECO ON THE ROUTED DATABASE
# The routed design is extracted, each corner reads the same parasitics, and the remaining setup misses at SS and
# hold misses at FF are repaired. Only new, resized and moved cells are placed again, and only the nets whose pins
# changed lose their wires; the router then routes those nets in the existing layout.

# PARASITICS
# Extraction drops the router's patches from the database, so it runs in a session of its own on a copy (without
# patches the sign-off routing check found 26,000 minimum-area markers). The platform has one extraction model, so
# one SPEF serves both corners, read for each.
write_db $stage_dir/routed.odb
set ::env(EXTRACT_DB) $stage_dir/routed.odb
set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
set ::env(EXTRACT_SPEF) $stage_dir/routed.spef
exec openroad -no_init -exit -threads 14 [file dirname [info script]]/extract.tcl > $stage_dir/extract.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $stage_dir/routed.spef
}

# The outbound lane window is balanced by hand after the tree, so repair leaves those pins alone as before.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]

# Setup is worst at SS and hold at FF, so the worst of the two corners is each check's figure.
proc report_slack {label} {
  puts "eco: $label: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
    setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}
report_slack "routed"

# A routed design that meets setup and hold needs no ECO, and is passed on as it is. ECO_REPAIR=0 passes it on
# in any case, with its slack reported.
if {$::env(ECO_REPAIR) == 0 || ([sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0)} {
  puts "eco: no changes (ECO_REPAIR $::env(ECO_REPAIR))"
  file copy -force $stage_dir/routed.odb $::env(STAGE_OUTPUT)
  source [file dirname [info script]]/report.tcl
  exit
}

# STATE BEFORE THE ECO
# Each instance's master and place, and each net's pins, so that changed nets can be found afterwards.
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

# REPAIR
# The resizer estimates the nets it changes from global routes, which a fresh session does not have, so the routed
# design is routed globally once more before the incremental session starts (RSZ-0074 otherwise).
remove_fillers
global_route
global_route -start_incremental
# Long routed nets on weak drivers break the slew limit at SS (375 ps on one AO21x1 in the second full pass).
repair_design
repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
report_slack "repaired, before legalisation"

# LEGALISATION
# Cells that the repair did not touch are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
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

# CHANGED NETS
# A net is rerouted when its pins changed or a cell on it moved.
set moved {}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr new_cells
    dict set moved $name 1
    continue
  }
  lassign [dict get $before_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    dict set moved $name 1
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set changed 0
  if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]} {
    set changed 1
  } else {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $new_cells new cells, $resized resized, [dict size $moved] moved or changed, $rerouted nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement
global_connect
write_db $::env(STAGE_OUTPUT)

# SLACK AFTER THE ECO
set ::env(EXTRACT_DB) $::env(STAGE_OUTPUT)
set ::env(EXTRACT_SPEF) $stage_dir/eco.spef
exec openroad -no_init -exit -threads 14 [file dirname [info script]]/extract.tcl > $stage_dir/extract_eco.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $stage_dir/eco.spef
}
report_slack "after the ECO"
source [file dirname [info script]]/report.tcl
