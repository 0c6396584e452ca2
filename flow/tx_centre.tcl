# OUTBOUND LANE CENTRING ON ROUTED PARASITICS
# Sourced by eco.tcl in swap mode, after the other swaps. The tree stage centres each lane at SS on estimated wires,
# and routing moves the centre. Every threshold variant of each lane's clock chain is timed at SS and at FF in
# sessions of one corner each (tx_corner.tcl), and each lane takes the variant whose worst late or early slack over
# both corners is highest. Threshold swaps keep every wire as routed.
source [file dirname [info script]]/tx_chain.tcl
write_db $stage_dir/centre.odb
set centre_env [list DESIGN_TOP=$::env(DESIGN_TOP) FUNC_SDC=$::env(FUNC_SDC) CLOCK_TREE_BUILT=1 \
  STAGE_INPUT=$stage_dir/centre.odb CENTRE_SPEF=$stage_dir/routed.spef]
set commands {}
foreach corner {slow fast} {
  file delete $stage_dir/centre_$corner.txt
  lappend commands "env $centre_env FLOW_CORNERS=$corner CENTRE_OUT=$stage_dir/centre_$corner.txt\
    openroad -no_init -exit -threads 4 [file dirname [info script]]/tx_corner.tcl > $stage_dir/centre_$corner.log 2>&1"
}
exec bash -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"

# Slack of every variant: lane, masters -> corner -> late and early
set timed {}
foreach corner {slow fast} {
  set handle [open $stage_dir/centre_$corner.txt]
  set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
  close $handle
  if {[llength $lines] == 0} {
    error "tx_centre: no variants timed at $corner, see centre_$corner.log"
  }
  foreach line $lines {
    lassign $line lane masters late early
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "tx_centre: unparsed line at $corner: $line"
    }
    dict set timed [list $lane $masters] $corner [list $late $early]
  }
}

set handle [open $stage_dir/tx_centre.txt w]
puts $handle "lane  variant  SS late  SS early  FF late  FF early  chain"
foreach lane {0 1} {
  set chain [tx_chain $lane]
  set current {}
  foreach inst $chain {
    lappend current [[$inst getMaster] getName]
  }
  set best ""
  foreach key [dict keys $timed] {
    lassign $key key_lane masters
    if {$key_lane != $lane} {
      continue
    }
    if {![dict exists $timed $key slow] || ![dict exists $timed $key fast]} {
      error "tx_centre: lane $lane variant $masters not timed at both corners"
    }
    set slacks [concat [dict get $timed $key slow] [dict get $timed $key fast]]
    set score [tcl::mathfunc::min {*}$slacks]
    if {$best eq "" || $score > [lindex $best 0] + 0.01} {
      set best [list $score $masters $slacks]
    }
  }
  if {![dict exists $timed [list $lane $current]]} {
    error "tx_centre: lane $lane's own chain was not timed"
  }
  set before [concat [dict get $timed [list $lane $current] slow] [dict get $timed [list $lane $current] fast]]
  lassign $best score masters after
  puts $handle [format "tx%d   before   %7.2f  %8.2f  %7.2f  %8.2f  %s" $lane {*}$before $current]
  puts $handle [format "tx%d   after    %7.2f  %8.2f  %7.2f  %8.2f  %s" $lane {*}$after $masters]
  foreach inst $chain master $masters {
    tx_swap $inst $master
  }
}
close $handle
puts [read [open $stage_dir/tx_centre.txt]]
