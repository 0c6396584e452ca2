# OUTBOUND LANE ECO ON THE ROUTED DATABASE
# The timing ECO centres each lane by thresholds alone (tx_centre.tcl), and a threshold step of a port buffer moves a
# bit 4.4 ps or more at SS, more than the spread of the bits. This stage gives a lane's port buffers the size, from
# LANE_SIZES or their own, that narrows the spread: a smaller or larger buffer than the BUFx6f delays its bit by 1.6
# to 6 ps at SS. The clock pin's buffer may take one of those sizes too, since a size step moves the clock at SS and
# at FF in another ratio than the chain's threshold steps (lane_corner.tcl). The resized buffers are placed again by
# the legaliser, every other cell held, and their nets routed again in a scratch copy of the layout (lane_nets.tcl).
# The clock chain's and each bit's thresholds are then chosen again on the routed result.
#
# Every choice is made on parasitics extracted after the nets that share an instance's name are renamed (below), as
# the final stage does for sign-off: on run final-26's database the timing ECO's parasitics, extracted before that,
# read the tx1 window 0.26 ps better at SS and 0.14 ps worse at FF than sign-off, and these gave sign-off's figures to
# 0.01 ps.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/tx_chain.tcl
set_thread_count 14
set stage_dir $::env(STAGE_DIR)
set lanes $::env(LANE_LANES)
set script_dir [file dirname [info script]]

proc lane_extract {db spef} {
  global script_dir stage_dir platform_dir
  exec env EXTRACT_DB=$db EXTRACT_RULES=$platform_dir/rcx_patterns.rules EXTRACT_SPEF=$spef \
    openroad -no_init -exit -threads 14 $script_dir/extract.tcl > [file rootname $spef]_extract.log 2>@1
}

# Times the lanes in a session of each corner, side by side, and returns corner -> lines of lane_corner.tcl.
proc lane_time {db spef tag extra} {
  global script_dir stage_dir lanes
  set commands {}
  foreach corner {slow fast} {
    file delete $stage_dir/${tag}_$corner.txt
    lappend commands "env DESIGN_TOP=$::env(DESIGN_TOP) FUNC_SDC=$::env(FUNC_SDC) CLOCK_TREE_BUILT=1\
      STAGE_INPUT=$db LANE_SPEF=$spef LANE_LANES='$lanes' FLOW_CORNERS=$corner LANE_OUT=$stage_dir/${tag}_$corner.txt\
      $extra openroad -no_init -exit -threads 4 $script_dir/lane_corner.tcl > $stage_dir/${tag}_$corner.log 2>&1"
  }
  exec bash -c "[lindex $commands 0] & slow=\$!; [lindex $commands 1] & fast=\$!; wait \$slow && wait \$fast"
  set timed {}
  foreach corner {slow fast} {
    set handle [open $stage_dir/${tag}_$corner.txt]
    set lines [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
    close $handle
    if {[llength $lines] == 0} {
      error "lane: nothing timed at $corner, see $stage_dir/${tag}_$corner.log"
    }
    foreach line $lines {
      set kind [lindex $line 0]
      if {!(($kind eq "chain" && [llength $line] == 7) || ($kind eq "bit" && [llength $line] == 6)
            || ($kind eq "lane" && [llength $line] == 4))} {
        error "lane: unparsed line at $corner: $line"
      }
      foreach value [lrange $line [expr {[llength $line] - ($kind eq "chain" ? 4 : 2)}] end] {
        if {![string is double -strict $value]} {
          error "lane: unparsed line at $corner: $line"
        }
      }
    }
    dict set timed $corner $lines
  }
  return $timed
}

# Each lane takes the clock chain variant, and each bit the port buffer, whose worst late or early slack over both
# corners is highest. A chain variant moves every bit of its lane by as much as the lane's first pin, and a port
# buffer moves its own bit only. The chain and each buffer as they stand win ties (0.01 ps). Returns lane -> the
# chain's masters, port -> master, and the lane's worst late and early slack at SS and at FF as chosen and as it was.
proc lane_choose {timed} {
  global lanes
  set chains {}
  set bits {}
  foreach corner {slow fast} {
    foreach line [dict get $timed $corner] {
      if {[lindex $line 0] eq "chain"} {
        lassign $line kind lane masters late early ref_late ref_early
        dict set chains [list $lane $masters] $corner [list $late $early $ref_late $ref_early]
      } elseif {[lindex $line 0] eq "bit"} {
        lassign $line kind lane port master late early
        dict set bits $lane $port $master $corner [list $late $early]
      }
    }
  }
  set result {}
  foreach lane $lanes {
    set chain [tx_chain $lane]
    set current [lmap inst $chain {[$inst getMaster] getName}]
    if {![dict exists $chains [list $lane $current]]} {
      error "lane: lane $lane's own chain was not timed"
    }
    set ports [dict keys [dict get $bits $lane]]
    if {[llength $ports] != 72} {
      error "lane: lane $lane has [llength $ports] data pins timed, not 72"
    }
    set own {}
    foreach port $ports {
      dict set own $port [[[[[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput] getInst] getMaster] getName]
    }
    set reference {}
    foreach corner {slow fast} {
      if {![dict exists $chains [list $lane $current] $corner]} {
        error "lane: lane $lane's own chain not timed at $corner"
      }
      dict set reference $corner [lrange [dict get $chains [list $lane $current] $corner] 2 3]
    }
    set variants [list $current]
    foreach key [dict keys $chains] {
      if {[lindex $key 0] == $lane && [lindex $key 1] ne $current} {
        lappend variants [lindex $key 1]
      }
    }
    set best ""
    set before ""
    foreach masters $variants {
      set shift {}
      foreach corner {slow fast} {
        if {![dict exists $chains [list $lane $masters] $corner]} {
          error "lane: lane $lane chain $masters not timed at $corner"
        }
        dict set shift $corner [lmap now [lrange [dict get $chains [list $lane $masters] $corner] 2 3] \
          then [dict get $reference $corner] {expr {$now - $then}}]
      }
      set choice {}
      set worst {1e9 1e9 1e9 1e9}
      set kept {1e9 1e9 1e9 1e9}
      foreach port $ports {
        set port_best ""
        set port_masters [dict keys [dict get $bits $lane $port]]
        set port_masters [concat [list [dict get $own $port]] [lsearch -all -inline -not -exact $port_masters [dict get $own $port]]]
        foreach master $port_masters {
          set slacks {}
          foreach corner {slow fast} {
            if {![dict exists $bits $lane $port $master $corner]} {
              error "lane: $port with $master not timed at $corner"
            }
            foreach slack [dict get $bits $lane $port $master $corner] delta [dict get $shift $corner] {
              lappend slacks [expr {$slack + $delta}]
            }
          }
          set score [tcl::mathfunc::min {*}$slacks]
          if {$port_best eq "" || $score > [lindex $port_best 0] + 0.01} {
            set port_best [list $score $master $slacks]
          }
          if {$master eq [dict get $own $port]} {
            set kept [lmap a $kept b $slacks {expr {min($a, $b)}}]
          }
        }
        dict set choice $port [lindex $port_best 1]
        set worst [lmap a $worst b [lindex $port_best 2] {expr {min($a, $b)}}]
      }
      if {$masters eq $current} {
        set before $kept
      }
      set score [tcl::mathfunc::min {*}$worst]
      if {$best eq "" || $score > [lindex $best 0] + 0.01} {
        set best [list $score $masters $choice $worst]
      }
    }
    lassign $best score masters choice worst
    dict set result $lane [list $masters $choice $worst $before]
  }
  return $result
}

proc lane_report {handle label choices} {
  dict for {lane entry} $choices {
    lassign $entry masters choice worst before
    set counts {}
    dict for {port master} $choice {
      dict incr counts [regsub {_ASAP7_75t_} $master .]
    }
    puts $handle [format "tx%d %-22s before: SS late %6.2f early %6.2f  FF late %6.2f early %6.2f" $lane $label {*}$before]
    puts $handle [format "tx%d %-22s chosen: SS late %6.2f early %6.2f  FF late %6.2f early %6.2f  chain %s; %s" \
      $lane $label {*}$worst $masters [join [lmap {m n} $counts {list $n $m}] ", "]]
  }
}

set report [open $stage_dir/lane.txt w]

# NET NAMES
# A net named like an instance (each lane's first forwarded-clock net and its delay buffer) shares that name in the
# SPEF's name map, so OpenSTA reads the net's nodes as pins of the instance and leaves its parasitics out (STA-1652).
# Such a net takes a suffix, as in final.tcl.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    puts $report "net $name renamed $new_name"
  }
}

# SIZES CHOSEN ON THE ROUTED DESIGN
write_db $stage_dir/lane_in.odb
lane_extract $stage_dir/lane_in.odb $stage_dir/lane_in.spef
set sized [lane_choose [lane_time $stage_dir/lane_in.odb $stage_dir/lane_in.spef sizes "LANE_SIZES='$::env(LANE_SIZES)'"]]
lane_report $report "sizes (estimate)" $sized
flush $report
set handle [open $stage_dir/sizes_chosen.txt w]
dict for {lane entry} $sized {
  puts $handle [list chain $lane {*}[lindex $entry 0]]
  dict for {port master} [lindex $entry 1] {
    puts $handle [list bit $lane $port $master]
  }
}
close $handle

# PLACEMENT AND ROUTING OF THE RESIZED BUFFERS
# Only the resized buffers move: every other cell is locked around the legaliser (eco_legalise). The nets of a moved
# or resized cell lose their wires and are routed again, every other net keeping its wires.
set before_insts [eco_instances]
set resized {}
remove_fillers
global_route -start_incremental
# A cell of a size other than its own takes the chosen master; thresholds are chosen again after routing.
dict for {lane entry} $sized {
  set pairs {}
  foreach inst [tx_chain $lane] master [lindex $entry 0] {
    lappend pairs $inst $master
  }
  dict for {port master} [lindex $entry 1] {
    lappend pairs [[[[[ord::get_db_block] findBTerm $port] getNet] getFirstOutput] getInst] $master
  }
  foreach {inst master} $pairs {
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_\w+$} $old ""] ne [regsub {_ASAP7_75t_\w+$} $master ""]} {
      tx_swap $inst $master
      lappend resized $inst
    }
  }
}
puts "lane: [llength $resized] port buffers resized"
set routed_db $stage_dir/lane_in.odb
if {[llength $resized]} {
  # The lane's cells are fixed and held against repair since the floorplan and the tree stage, and the legaliser
  # moves neither kind: a resized buffer is placed and free for the legalisation, and fixed and held again after it.
  set status {}
  foreach inst $resized {
    dict set status $inst [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
  eco_legalise $before_insts
  dict for {inst state} $status {
    $inst setPlacementStatus [lindex $state 0]
    $inst setDoNotTouch [lindex $state 1]
  }
  set moved {}
  foreach inst [$block getInsts] {
    lassign [dict get $before_insts [$inst getName]] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict set moved [$inst getName] 1
    }
  }
  set rerouted {}
  foreach name [dict keys $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getName] in $rerouted} {
        continue
      }
      # The global router's incremental end has taken the wires of nets whose pins moved already.
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
  puts $report "placement: [dict size $moved] cells moved or resized ([join [lsort [dict keys $moved]] {, }]);\
    [llength $rerouted] nets routed again"
  flush $report
  set fill_cells {}
  foreach flavor {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
  }
  filler_placement $fill_cells
  check_placement
  global_connect
  write_db $stage_dir/placed.odb

  # The resized buffers' nets are routed in a scratch copy of the layout (lane_nets.tcl).
  set handle [open $stage_dir/route_nets.txt w]
  puts $handle [join $rerouted \n]
  close $handle
  exec env ROUTE_PLACED=$stage_dir/placed.odb ROUTE_NETS=$stage_dir/route_nets.txt \
    ROUTE_BEFORE=$stage_dir/lane_in.odb ROUTE_OUTPUT=$stage_dir/routed.odb ROUTE_DIR=$stage_dir ROUTE_TAG=sizes \
    openroad -no_init -exit $script_dir/lane_nets.tcl > $stage_dir/sizes_route.log 2>@1
  puts $report [exec tail -n 1 $stage_dir/sizes_route.log]
  flush $report
  set routed_db $stage_dir/routed.odb
}

# CLOCK CHAIN AND THRESHOLDS ON THE ROUTED RESULT
lane_extract $routed_db $stage_dir/routed.spef
set centred [lane_choose [lane_time $routed_db $stage_dir/routed.spef centre "LANE_SIZES=''"]]
lane_report $report "thresholds (routed)" $centred
set handle [open $stage_dir/swaps.txt w]
dict for {lane entry} $centred {
  lassign $entry masters choice
  foreach inst [tx_chain $lane] master $masters {
    puts $handle [list [$inst getName] $master]
  }
  dict for {port master} $choice {
    puts $handle [list [[[[[$block findBTerm $port] getNet] getFirstOutput] getInst] getName] $master]
  }
}
close $handle
exec env STAGE_INPUT=$routed_db SWAP_LIST=$stage_dir/swaps.txt STAGE_OUTPUT=$::env(STAGE_OUTPUT) \
  openroad -no_init -exit $script_dir/eco_swap.tcl > $stage_dir/swap.log 2>@1

# The result, timed again in a session of each corner
set timed [lane_time $::env(STAGE_OUTPUT) $stage_dir/routed.spef verify LANE_VERIFY=1]
foreach corner {slow fast} {
  foreach line [dict get $timed $corner] {
    if {[lindex $line 0] eq "lane"} {
      puts $report [format "tx%d as built at %s: late %s early %s" [lindex $line 1] $corner {*}[lrange $line 2 3]]
    }
  }
}
close $report
puts [exec cat $stage_dir/lane.txt]
