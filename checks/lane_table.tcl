set script [file normalize [info script]]
source [file join [file dirname $script] corner.tcl]

set database build/flow/final/lre.odb
if {[info exists ::env(LANE_DB)]} {
  set database $::env(LANE_DB)
}
set sdc constraints/func.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set out_dir build/checks
if {[info exists ::env(CHECK_OUT)]} {
  set out_dir $::env(CHECK_OUT)
}

# Budgets at the pins in ps: inbound data valid this long either side of the rx clock edge, outbound data
# within this window of its forwarded clock, less the tx_fclk uncertainty of the functional constraints
set inbound_window 320
set outbound_window 30
set setup_uncertainty 26.7
set hold_uncertainty 8
set late_bound [expr {$outbound_window - $setup_uncertainty}]
set early_bound [expr {$hold_uncertainty - $outbound_window}]

# BOTH CORNERS
if {![info exists ::env(CHECK_CORNER)]} {
  file mkdir $out_dir
  foreach corner {SS FF} {
    file delete $out_dir/lane_table_$corner.txt
  }
  run_corners $script {SS FF}

  set inbound {}
  set outbound {}
  set parasitics {}
  set notes {}
  set pending {}
  set failed 0
  foreach corner {SS FF} {
    set lines [read_lines $out_dir/lane_table_$corner.txt]
    if {[llength $lines] == 0 || [lindex $lines 0 0] eq "error"} {
      lappend notes "$corner did not run: [lindex $lines 0 1]"
      set failed 1
      continue
    }
    foreach line $lines {
      set values [lassign $line lane]
      if {$lane eq "parasitics"} {
        dict set parasitics $corner [lindex $values 0]
        continue
      }
      set setup [dict get $values setup]
      set hold [dict get $values hold]
      set verdict pass
      foreach {check slack} [list setup $setup hold $hold] {
        if {$slack < 0} {
          set verdict miss
          set failed 1
          lappend pending [format "lane_table_%s_%s  %.1f ps of slack at %s, from %s" $lane $check $slack $corner $database]
        }
      }
      if {[string match rx* $lane]} {
        lappend inbound [format "%-4s  %-3s  %8.1f  %8.1f  %s" $lane $corner $setup $hold $verdict]
      } else {
        lappend outbound [format "%-4s  %-3s  %9.1f  %10.1f  %7.1f  %8.1f  %9.1f  %s" $lane $corner \
          [dict get $values late_skew] [dict get $values early_skew] [dict get $values clock_ocv] $setup $hold $verdict]
      }
    }
  }
  foreach lane {rx0 rx1 tx0 tx1} {
    foreach corner {SS FF} {
      if {[lsearch -glob [concat $inbound $outbound] "$lane *$corner *"] < 0 && [lsearch -glob $notes "$corner *"] < 0} {
        lappend notes "$lane at $corner not measured"
        set failed 1
      }
    }
  }

  set verdict [expr {$failed ? "FAIL" : "PASS"}]
  set rows {}
  lappend rows "Lanes of $database, parasitics [join [lsort -unique [dict values $parasitics]] {, }], the constraints' OCV, one corner per session."
  lappend rows ""
  lappend rows "Inbound capture slack (ps), data valid $inbound_window ps either side of the rx clock edge at the pins"
  lappend rows "lane  cor     setup      hold"
  lappend rows {*}$inbound
  lappend rows ""
  lappend rows [format "Outbound pin skew (ps), data minus the rising edge of tx_fclk at the pins, late with late\
    and early with early, against %.1f and %.1f" $late_bound $early_bound]
  lappend rows "lane  cor  late skew  early skew  clk ocv  late slk  early slk"
  lappend rows {*}$outbound
  lappend rows {*}$notes
  lappend rows "LANE TABLE $verdict"
  set channel [open $out_dir/lane_table.txt w]
  puts $channel [join $rows "\n"]
  close $channel
  set channel [open $out_dir/lane_table.pending w]
  foreach line $pending {
    puts $channel $line
  }
  close $channel
  puts [join $rows "\n"]
  exit $failed
}

# ONE CORNER
set corner $::env(CHECK_CORNER)
set result_path $out_dir/lane_table_$corner.txt

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no $delay paths for $args"
  }
  return [get_property [lindex $paths 0] slack]
}

set status [catch {
  if {![file exists $database]} {
    error "no database $database"
  }
  read_corner $corner $database
  read_constraints $sdc
  set parasitics [annotate_parasitics $out_dir/lane_table_$corner.spef]

  # The budgets are asserted here as the specification states them, over whatever the constraints hold
  set rows {}
  foreach lane {0 1} {
    set clock rx_fclk$lane
    set inputs [get_ports "rx${lane}_*"]
    set period [get_property [get_clocks $clock] period]
    set_input_delay -clock $clock -max [expr {$period - $inbound_window}] $inputs
    set_input_delay -clock $clock -min $inbound_window $inputs

    set clock tx_fclk$lane
    set outputs [get_ports "tx${lane}_data*"]
    set_output_delay -clock $clock -max [expr {-$outbound_window}] $outputs
    set_output_delay -clock $clock -min $outbound_window $outputs
    # Same-edge comparison of data and lane clock, as in the functional constraints
    set_multicycle_path -setup 0 -to $outputs
    set_multicycle_path -hold -1 -to $outputs
  }
  foreach lane {0 1} {
    set inputs [get_ports "rx${lane}_*"]
    lappend rows [list rx$lane setup [worst_slack max -from $inputs] hold [worst_slack min -from $inputs]]
  }

  # OUTBOUND SKEW
  # The rx clocks are asynchronous to core_clk, and OpenSTA repeats that warning for every path search below
  suppress_message STA 1010

  # Skew takes data and the rising edge of tx_fclk at the pins late with late and early with early, so the derate
  # of the shared clock tree cancels. The checks pair late with early and credit back the shared tree, which leaves
  # the derate on the forwarded clock's own branch (clock OCV). The credit is measured by switching it off.
  set bits {}
  foreach lane {0 1} {
    foreach port [get_ports "tx${lane}_data*"] {
      set name [get_full_name $port]
      foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -to $port]
        if {[llength $ends] == 0} {
          error "no $delay path to $name"
        }
        set end [lindex $ends 0]
        set edge [$end target_clk_edge]
        if {[get_name [$edge clock]] ne "tx_fclk$lane" || [$edge transition] ne "^"} {
          error "$name is checked against [get_name [$edge clock]] [$edge transition], not tx_fclk$lane ^"
        }
        dict set bits $name $delay [list [expr {[$end slack] * 1e12}] [expr {[$end data_arrival_time] * 1e12}] \
          [expr {[$end target_clk_delay] * 1e12}]]
      }
    }
  }
  sta::set_crpr_enabled 0
  foreach port [get_ports {tx0_data* tx1_data*}] {
    set name [get_full_name $port]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -path_delay $delay -to $port] 0]
      dict set bits $name $delay [concat [dict get $bits $name $delay] [expr {[$end slack] * 1e12}]]
    }
  }
  sta::set_crpr_enabled 1
  unsuppress_message STA 1010

  foreach lane {0 1} {
    set late_skews {}
    set early_skews {}
    set clock_ocvs {}
    set setup_slacks {}
    set hold_slacks {}
    foreach name [dict keys $bits "tx${lane}_data*"] {
      lassign [dict get $bits $name max] setup data_late clock_early setup_without_credit
      lassign [dict get $bits $name min] hold data_early clock_late hold_without_credit
      set late_skew [expr {$data_late - $clock_late}]
      set early_skew [expr {$data_early - $clock_early}]
      set setup_ocv [expr {$clock_late - $clock_early - ($setup - $setup_without_credit)}]
      set hold_ocv [expr {$clock_late - $clock_early - ($hold - $hold_without_credit)}]

      # A slack that the skew, the clock OCV and the bounds do not give back means the tool checked another edge
      # or another budget than the table states
      set setup_error [expr {$setup - ($late_bound - $late_skew - $setup_ocv)}]
      set hold_error [expr {$hold - ($early_skew - $early_bound - $hold_ocv)}]
      if {abs($setup_error) > 0.05 || abs($hold_error) > 0.05} {
        error [format "skew and slack of %s disagree by %.2f ps (setup) and %.2f ps (hold)" $name \
          $setup_error $hold_error]
      }
      lappend late_skews $late_skew
      lappend early_skews $early_skew
      lappend clock_ocvs $setup_ocv $hold_ocv
      lappend setup_slacks $setup
      lappend hold_slacks $hold
    }
    lappend rows [list tx$lane setup [tcl::mathfunc::min {*}$setup_slacks] hold [tcl::mathfunc::min {*}$hold_slacks] \
      late_skew [tcl::mathfunc::max {*}$late_skews] early_skew [tcl::mathfunc::min {*}$early_skews] \
      clock_ocv [tcl::mathfunc::max {*}$clock_ocvs]]
  }

  set channel [open $result_path w]
  foreach row $rows {
    puts $channel $row
  }
  puts $channel [list parasitics $parasitics]
  close $channel
  puts "lane table $corner: [llength $rows] lanes, parasitics $parasitics"
} message]

if {$status} {
  set channel [open $result_path w]
  puts $channel [list error $message]
  close $channel
  puts "lane table $corner: $message"
  exit 1
}
exit 0
