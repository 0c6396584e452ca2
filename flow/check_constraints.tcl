# DATABASE AND ONE MODE
source [file dirname [info script]]/platform.tcl
set_thread_count 8
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set failures {}

# EXCEPTION PROBES
# Each exception of the SDC as the timer holds it is tried again as a path query. A false path of one check is
# looked for with the other check, which it leaves timed.
namespace eval probe {
  variable failures {}
  variable text ""
  proc query {command arguments} {
    variable failures
    variable text
    set query {}
    set delay min_max
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
          incr index
          lappend query $word [lindex $arguments $index]
        }
        -setup {set delay [expr {$command eq "set_false_path" ? "min" : "max"}]}
        -hold {set delay [expr {$command eq "set_false_path" ? "max" : "min"}]}
      }
    }
    if {![llength [find_timing_paths {*}$query -path_delay $delay -unconstrained -group_path_count 1]]} {
      lappend failures "$text matches no path"
    }
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command args "query $command \$args"
  }
}

set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)

# UNMATCHED NAMES
tee -variable read_log -quiet [list read_sdc $sdc]
foreach line [split $read_log "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    lappend failures "$mode: $line"
  }
}

# UNCONSTRAINED ENDPOINTS, UNCLOCKED REGISTERS, LOOPS
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so in shift every register behind a
# gate is untimed here. Those endpoints are counted apart; functional mode times the same registers.
proc first_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  }
  return ""
}
proc behind_gate {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    }
  } else {
    set inst [first_driver [[$block findBTerm $name] getNet]]
  }
  if {$inst eq "" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set gate [first_driver [[$inst findITerm CLK] getNet]]
  return [expr {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]}]
}
# An endpoint whose every start is a register behind such a gate, or a tie cell, is untimed for the same reason.
proc fed_from_gates {name} {
  if {![regexp {/} $name]} {
    return 0
  }
  foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    if {![behind_gate "[get_full_name [get_cells -of_objects $start]]/CLK"]} {
      return 0
    }
  }
  return 1
}
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set gated 0
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    continue
  }
  if {$mode eq "shift" && ![string match Warning* $line] && ([behind_gate $line] || [fed_from_gates $line])} {
    incr gated
    continue
  }
  lappend failures "$mode: $line"
}
if {$gated} {
  puts "check_constraints: $mode: $gated endpoints behind clock gates held open by SE are untimed in OpenSTA"
}

# EXCEPTIONS
set written [file join [file dirname $::env(PLACED_DB)] $mode.written.sdc]
write_sdc -no_timestamp $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path) } $line]} {
    set probe::text [regsub -all {\s+} $line " "]
    namespace eval probe $line
  }
}
foreach failure $probe::failures {
  lappend failures "$mode: $failure"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend failures "macro $name is not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set that [$other getBBox]
    if {[$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] && [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "check_constraints: FAIL $failure"
}
if {[llength $failures]} {
  error "check_constraints: [llength $failures] failures"
}
puts "check_constraints: pass"
