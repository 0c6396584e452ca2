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

# SUPPLY PINS
# global_connect leaves cells that are held don't-touch alone, and the outbound lanes' scan buffers were held before
# their supply pins were tied. Held cells are released for it and held again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "final: $unconnected supply pins on no net"
}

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
