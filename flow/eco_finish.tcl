# TIMING ECO: ROUTING OF THE CHANGES AND THE SLACK AFTER THEM
# Run by eco.tcl after its hold sessions, on their database with both corners loaded. The state before the ECO comes
# from before.tcl, which eco.tcl wrote from the routed database.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/eco_common.tcl
set_thread_count 14
set stage_dir $::env(STAGE_DIR)
source $stage_dir/before.tcl

# CHANGED NETS
# A net is rerouted when its pins changed or a cell on it moved.
set moved {}
set new_cells 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_before_insts $name]} {
    incr new_cells
    dict set moved $name 1
    continue
  }
  lassign [dict get $::eco_before_insts $name] master location orient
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
  if {![dict exists $::eco_before_nets [$net getName]] || [dict get $::eco_before_nets [$net getName]] ne [eco_net_pins $net]} {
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

# FILL
# Fill goes back before detailed routing, as in the route stage, so that the router sees the same rails.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement
global_connect
write_db $stage_dir/placed.odb

# DETAILED ROUTING, AGAIN FOR PINS WITHOUT ACCESS
# eco_route.tcl routes the changed nets in a session of its own, from placed.odb. The router can stop on a pin that it
# finds without an access point beside the kept wires (DRT-1231 on a scan enable pin in run eco-5, 20 minutes in).
# That pin's net and the nets of the cells within 1 um of it then lose their wires too and keep their guides, and
# routing starts again, up to four times.
set ::env(ECO_PLACED) $stage_dir/placed.odb
set ::env(ECO_EXTRA_NETS) $stage_dir/extra_nets.txt
set ::env(ECO_DRC) $stage_dir/drc.rpt
set extra_nets {}
for {set attempt 1} {1} {incr attempt} {
  set handle [open $::env(ECO_EXTRA_NETS) w]
  puts -nonewline $handle [join $extra_nets \n]
  close $handle
  set log $stage_dir/route_$attempt.log
  if {![catch {exec openroad -no_init -exit -threads 14 [file dirname [info script]]/eco_route.tcl > $log 2>@1}]} {
    puts "eco: detailed routing attempt $attempt passed, [llength $extra_nets] nets routed again for pin access"
    break
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set found 0
  foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin, which the design does not have"
    }
    # The pin's own net, and the wired nets of every cell within 1 um of it, whose wires may hide its access
    set box [$inst getBBox]
    set reach [expr {round(1.0 * $dbu)}]
    set cells [list $inst]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= [$box xMin] - $reach && [$other_box xMin] <= [$box xMax] + $reach
          && [$other_box yMax] >= [$box yMin] - $reach && [$other_box yMin] <= [$box yMax] + $reach
          && ![string match FILLER* [[$other getMaster] getName]]} {
        lappend cells $other
      }
    }
    foreach cell $cells {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getName] ni $extra_nets} {
          lappend extra_nets [$net getName]
          incr found
        }
      }
    }
  }
  if {$found == 0 || $attempt >= 4} {
    error "eco: detailed routing attempt $attempt failed, see $log"
  }
  puts "eco: detailed routing attempt $attempt stopped on pins without access; $found nets at them are routed again"
}

# SLACK AFTER THE ECO
set ::env(EXTRACT_DB) $::env(STAGE_OUTPUT)
set ::env(EXTRACT_RULES) $platform_dir/rcx_patterns.rules
set ::env(EXTRACT_SPEF) $stage_dir/eco.spef
exec openroad -no_init -exit -threads 14 [file dirname [info script]]/extract.tcl > $stage_dir/extract_eco.log 2>@1
foreach corner $corners {
  read_spef -corner $corner $stage_dir/eco.spef
}
read_constraints_again
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
report_slack "after the ECO (cfg_clk hold at FF reads wrongly with both corners loaded)"
source [file dirname [info script]]/report.tcl
