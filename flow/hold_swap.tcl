# HOLD BY DATA PATH SWAPS
# Sourced by eco.tcl in swap mode with SS and FF loaded, after skew_swap.tcl, whose procedures (vt_step, try_swap,
# check_total) it uses. The clock leaf swaps mend hold only where a leaf may move; a register that drives an SRAM
# input directly has one inverter or none before a 50 ps hold time, and a leaf that clocks many registers may not
# move for one of them (run final-8: one replay bank write data bit, -5.1 ps at FF, left by the leaf swaps). For each
# endpoint still failing hold, the launch register and each cell of its data path are tried one step slower (SL to L,
# L to R), and a try stays only if hold TNS improves and setup TNS loses nothing. A slower launch register delays
# every path it starts, so the setup guard covers its other loads too.
set hold_swap_kept 0
set hold_swap_tried 0
for {set round 0} {$round < 2} {incr round} {
  # The path ends go stale once a cell is replaced, so the cells are collected first.
  set hold_cells {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set launch_pin [get_property $path_end startpoint]
    set launch_cell [get_cells -quiet -of_objects $launch_pin]
    set end_cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    # A path from a port whose net has more than one cell (core_clk to tx_fclk1 in shift, run final-21) has no one
    # launch cell, and is left to the clock chain stages.
    if {[llength $launch_cell] != 1 || [llength $end_cell] > 1} {
      continue
    }
    set launch_name [get_full_name $launch_cell]
    # The data path begins at the launch register's output: clock tree cells before it are left to skew_swap.tcl.
    set on_data 0
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      if {!$on_data} {
        if {$name eq $launch_name && [get_property $pin direction] eq "output"} {
          set on_data 1
        } else {
          continue
        }
      }
      if {$end_cell ne "" && $name eq [get_full_name $end_cell]} {
        continue
      }
      # By the database object: a name as OpenSTA prints it escapes the brackets of a flat register's name.
      dict set hold_cells [sta::sta_to_db_inst $cell] 1
    }
  }
  set kept_before $hold_swap_kept
  foreach inst [dict keys $hold_cells] {
    if {[$inst isDoNotTouch]} {
      continue
    }
    set target [vt_step $inst 1]
    if {$target eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
      continue
    }
    incr hold_swap_tried
    if {[try_swap $inst $target hold]} {
      incr hold_swap_kept
    }
  }
  if {$hold_swap_kept == $kept_before || [check_total hold] >= 0} {
    break
  }
}
puts "hold_swap: $hold_swap_tried data path cells tried, $hold_swap_kept kept; setup TNS [check_total setup] ps, hold TNS\
  [check_total hold] ps"
