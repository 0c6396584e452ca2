# STAGE REPORT
# Figures go to summary_CORNER.txt, and the worst paths of each clock to paths_CORNER.txt.
set report_corner [join $corners _]
set summary [open $stage_dir/summary_$report_corner.txt w]

# AREA AND CELLS
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set taps 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts $summary [format "core_um %.3f x %.3f" $core_width $core_height]
puts $summary [format "cells %d (taps %d, macros %d)" $cells $taps 18]
puts $summary [format "cell_area_um2 %.1f tap_area_um2 %.1f macro_area_um2 %.1f" $cell_area $tap_area $macro_area]
puts $summary [format "utilization_pct %.1f" $utilization]
dict for {flavor count} $flavors {
  puts $summary [format "vt_%s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $cells}]]
}

# SLACK BY CLOCK
set paths_file [open $stage_dir/paths_$report_corner.txt w]
foreach clock {core_clk cfg_clk rx_fclk0 rx_fclk1 tx_fclk0 tx_fclk1} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
    if {![llength $paths]} {
      puts $summary [format "%-9s %s no paths" $clock $delay]
      continue
    }
    set path [lindex $paths 0]
    puts $summary [format "%-9s %s slack %8.1f ps  %s -> %s" $clock $delay [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $paths_file "$clock: 20 worst setup endpoints"
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 20 -endpoint_path_count 1] {
    puts $paths_file [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $paths_file
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
close $summary
