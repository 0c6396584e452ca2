set script [file normalize [info script]]
source [file join [file dirname $script] corner.tcl]

set database build/flow/cts/lre.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set sdc constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set out_dir build/checks
if {[info exists ::env(CHECK_OUT)]} {
  set out_dir $::env(CHECK_OUT)
}

# Targets in ps
set targets {
  core_clk_skew 80
  core_clk_insertion 350
  cfg_clk_insertion 420
  rx_fclk0_insertion 150
  rx_fclk0_spread 25
  rx_fclk1_insertion 150
  rx_fclk1_spread 25
}

# BOTH CORNERS
if {![info exists ::env(CHECK_CORNER)]} {
  file mkdir $out_dir
  foreach corner {SS FF} {
    file delete $out_dir/clock_report_$corner.txt
  }
  run_corners $script {SS FF}

  set rows {}
  set pending {}
  set parasitics {}
  set failed 0
  foreach corner {SS FF} {
    set lines [read_lines $out_dir/clock_report_$corner.txt]
    set measured {}
    if {[llength $lines] == 0 || [lindex $lines 0 0] eq "error"} {
      lappend rows "$corner did not run: [lindex $lines 0 1]"
      set failed 1
      continue
    }
    foreach line $lines {
      lassign $line figure value limit
      if {$figure eq "parasitics"} {
        lappend parasitics $value
        continue
      }
      dict set measured $figure $value
      set verdict pass
      if {$value > $limit} {
        set verdict miss
        set failed 1
        lappend pending [format "clock_report_%s_%s  %.1f ps against %d ps at %s, from %s" $figure [string tolower $corner] $value $limit $corner $database]
      }
      lappend rows [format "%-3s %-20s %7.1f ps  target %4d ps  %s" $corner $figure $value $limit $verdict]
    }
    dict for {figure limit} $targets {
      if {![dict exists $measured $figure]} {
        lappend rows "$corner $figure not measured"
        set failed 1
      }
    }
  }

  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set channel [open $out_dir/clock_report.txt w]
  puts $channel "clock trees of $database, parasitics [join [lsort -unique $parasitics] {, }], arrivals without OCV from each clock's pin"
  foreach row $rows {
    puts $channel $row
  }
  puts $channel "CLOCK REPORT $verdict"
  close $channel
  set channel [open $out_dir/clock_report.pending w]
  foreach line $pending {
    puts $channel $line
  }
  close $channel
  puts "clock trees of $database, parasitics [join [lsort -unique $parasitics] {, }], arrivals without OCV from each clock's pin"
  foreach row $rows {
    puts $row
  }
  puts "CLOCK REPORT $verdict"
  exit $failed
}

# ONE CORNER
set corner $::env(CHECK_CORNER)
set result_path $out_dir/clock_report_$corner.txt

proc arrivals {pins clock} {
  set result {}
  foreach pin $pins {
    set clocks [lmap item [get_property $pin clocks] {get_name $item}]
    if {$clocks eq [list $clock]} {
      dict set result [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $result
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set status [catch {
  if {![file exists $database]} {
    error "no database $database"
  }
  read_corner $corner $database
  read_constraints $sdc
  set parasitics [annotate_parasitics $out_dir/clock_report_$corner.spef]

  # The driving cell's delay belongs outside the block, so each clock pin keeps its slew and loses the delay
  unset_timing_derate
  foreach port {core_clk rx_fclk0 rx_fclk1} {
    set slew [get_property [sta::get_port_pin [get_ports $port]] slew_max_rise]
    sta::set_drive_cell_cmd NULL NULL [get_ports $port] NULL 0 0 NULL rise_fall all
    set_input_transition $slew [get_ports $port]
  }

  # core_clk: flops and SRAM clock pins, without the divider that starts cfg_clk
  set divider {}
  foreach source [get_property [get_clocks cfg_clk] sources] {
    foreach cell [get_fanin -to $source -flat -only_cells] {
      lappend divider [get_full_name $cell]
    }
  }
  set core_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $divider} {
      lappend core_pins $pin
    }
  }

  # A write clock with no check of its own is not listed as a register clock pin, so each SRAM clock pin is added
  foreach master $::macro_masters {
    foreach pin [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name==$master"] -filter "direction==input"] {
      if {[llength [get_property $pin clocks]] && $pin ni $core_pins} {
        lappend core_pins $pin
      }
    }
  }
  set core [arrivals $core_pins core_clk]
  lassign [spread [dict values $core]] early late
  set figures [dict create core_clk_skew [expr {$late - $early}] core_clk_insertion $late]

  set cfg [arrivals [all_registers -clock cfg_clk -clock_pins] cfg_clk]
  dict set figures cfg_clk_insertion [lindex [spread [dict values $cfg]] 1]

  # Each lane: its whole tree, and the flops right behind its data pins
  foreach lane {0 1} {
    set clock rx_fclk$lane
    set lane_sinks [arrivals [all_registers -clock $clock -clock_pins] $clock]
    set capture {}
    foreach endpoint [get_fanout -from [get_ports "rx${lane}_*"] -flat -endpoints_only] {
      set cell [get_full_name [get_cells -of_objects $endpoint]]
      dict for {pin arrival} $lane_sinks {
        if {[string equal -length [expr {[string length $cell] + 1}] $pin "$cell/"]} {
          dict set capture $pin $arrival
        }
      }
    }
    if {[dict size $capture] == 0} {
      error "no capture flops behind rx${lane}_*"
    }
    lassign [spread [dict values $capture]] early late
    dict set figures ${clock}_insertion [lindex [spread [dict values $lane_sinks]] 1]
    dict set figures ${clock}_spread [expr {$late - $early}]
  }

  set channel [open $result_path w]
  dict for {figure value} $figures {
    puts $channel [list $figure [format %.1f $value] [dict get $targets $figure]]
  }
  puts $channel [list parasitics $parasitics]
  close $channel
  puts "clock report $corner: [dict size $core] core_clk sinks, [dict size $cfg] cfg_clk sinks"
} message]

if {$status} {
  set channel [open $result_path w]
  puts $channel [list error $message]
  close $channel
  puts "clock report $corner: $message"
  exit 1
}
exit 0
