# TIMING ECO: THRESHOLD-VOLTAGE SWAPS ON THE ROUTED DATABASE
# Run by eco.tcl in swap mode with the swaps that its session chose. No global routing is loaded here, so a swap
# changes the master alone and every wire stays as routed, which the end of this file checks.
source [file dirname [info script]]/eco_common.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# SWAPS
set handle [open $::env(SWAP_LIST)]
set swaps [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] {}]
close $handle
set pairs {}
foreach line $swaps {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_swap: no instance $name or master $master_name"
  }
  lappend pairs $inst $master
}
set nets [eco_net_wires [dict keys $pairs]]
# The outbound lane clock chains are held against repair, and their centring swaps (tx_centre.tcl) come through this
# list, so the hold is lifted for the swap alone.
foreach {inst master} $pairs {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![$inst swapMaster $master]} {
    error "eco_swap: [$inst getName] cannot take [$master getName]"
  }
  $inst setDoNotTouch $held
}

# WIRES KEPT
set lost [eco_lost_wires $nets]
if {[llength $lost]} {
  error "eco_swap: [llength $lost] nets lost their wires: [lrange $lost 0 9]"
}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] eq "CORE" && ![string match FILL* $master_name] && ![string match TAP* $master_name]} {
    incr cells
    if {[string match *_SL $master_name]} {
      incr slvt
    }
  }
}
puts "eco_swap: [dict size $pairs] swaps applied, the wires of [dict size $nets] nets kept; $slvt SLVT of $cells cells"
write_db $::env(STAGE_OUTPUT)
