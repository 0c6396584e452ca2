source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)

# NET NAMES
# A net named like an instance reads as one object in Verilog, so a reader of the netlist stops on it (the outbound
# lanes' delay buffers and their nets share names). Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: $renamed nets renamed away from instance names"

# VIEWS
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def $stage_dir/$top.def
set physical_cells [list $tap_cell]
foreach flavor {L R SL} {
  lappend physical_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
write_verilog -remove_cells $physical_cells $stage_dir/$top.v

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$top.spef
