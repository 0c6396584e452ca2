namespace eval scan_stitch {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable report_path scan_chains.txt
  if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
    set report_path $::env(SCAN_CHAIN_REPORT)
  } elseif {[info exists ::env(STAGE_DIR)]} {
    set report_path $::env(STAGE_DIR)/scan_chains.txt
  }

  # Chains 0 to 7 take core_clk and cfg_clk together, since both run on core_clk in shift
  variable domain_chains [dict create core_clk {0 1 2 3 4 5 6 7} rx_fclk0 {8} rx_fclk1 {9}]
  variable clock_ports [dict keys $domain_chains]

  variable clock_memo
  variable cone_memo
  array unset clock_memo
  array unset cone_memo
  array set clock_memo {}
  array set cone_memo {}

  # CELL KINDS
  proc kind {master} {
    if {[$master isBlock]} {
      return macro
    }
    set name [$master getName]
    if {[regexp {^SDFH} $name]} {
      return scan
    }
    if {[regexp {^DFFHQN} $name]} {
      return flop
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      return sequential
    }
    if {[regexp {^ICG} $name]} {
      return gate
    }
    return logic
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list bterm $bterm]
      }
    }
    return {}
  }

  proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    return $inputs
  }

  proc clock_pins {inst} {
    set pins {}
    foreach iterm [signal_inputs $inst] {
      if {[regexp -nocase {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    return $pins
  }

  # CLOCK ROOTS
  # A register or clock gate passes only its clock pin. A root reached through a register is marked
  # divided, which is how cfg_clk flops are told from core_clk flops.
  proc clock_roots {net} {
    variable clock_memo
    variable clock_ports
    set key [$net getName]
    if {[info exists clock_memo($key)]} {
      return $clock_memo($key)
    }
    set clock_memo($key) {}
    set roots {}
    set source [driver $net]
    if {[lindex $source 0] eq "bterm"} {
      set port [[lindex $source 1] getName]
      if {$port in $clock_ports} {
        lappend roots $port
      }
    } elseif {[lindex $source 0] eq "iterm"} {
      set inst [[lindex $source 1] getInst]
      set kind [kind [$inst getMaster]]
      if {$kind eq "logic"} {
        foreach iterm [signal_inputs $inst] {
          lappend roots {*}[clock_roots [$iterm getNet]]
        }
      } elseif {$kind ne "macro"} {
        foreach iterm [clock_pins $inst] {
          foreach root [clock_roots [$iterm getNet]] {
            if {$kind eq "gate"} {
              lappend roots $root
            } else {
              lappend roots [lindex [split $root /] 0]/divided
            }
          }
        }
      }
    }
    set clock_memo($key) [lsort -unique $roots]
    return $clock_memo($key)
  }

  proc roots {inst} {
    set roots {}
    foreach iterm [clock_pins $inst] {
      lappend roots {*}[clock_roots [$iterm getNet]]
    }
    return [lsort -unique $roots]
  }

  proc domain {inst} {
    set ports [lsort -unique [lmap root [roots $inst] {lindex [split $root /] 0}]]
    if {[llength $ports] == 1} {
      return [lindex $ports 0]
    }
    if {[llength $ports] == 0} {
      return none
    }
    return mixed
  }

  proc divided {inst} {
    return [expr {[lsearch -glob [roots $inst] */divided] >= 0}]
  }

  # DATA CONE SOURCES
  # Each net keeps, per clock domain, at most two of the registers behind it, and whether a raw reset port reaches it.
  proc merge_sources {into from} {
    dict for {key names} $from {
      if {$key eq "reset"} {
        dict set into reset 1
        continue
      }
      set have {}
      if {[dict exists $into $key]} {
        set have [dict get $into $key]
      }
      foreach name $names {
        if {[llength $have] >= 2} {
          break
        }
        if {$name ni $have} {
          lappend have $name
        }
      }
      dict set into $key $have
    }
    return $into
  }

  proc cone {net} {
    variable cone_memo
    set key [$net getName]
    if {[info exists cone_memo($key)]} {
      return $cone_memo($key)
    }
    set cone_memo($key) {}
    set sources {}
    set source [driver $net]
    if {[lindex $source 0] eq "bterm"} {
      if {[regexp {^rst_} [[lindex $source 1] getName]]} {
        dict set sources reset 1
      }
    } elseif {[lindex $source 0] eq "iterm"} {
      set inst [[lindex $source 1] getInst]
      if {[kind [$inst getMaster]] eq "logic"} {
        foreach iterm [signal_inputs $inst] {
          set sources [merge_sources $sources [cone [$iterm getNet]]]
        }
      } else {
        dict set sources [domain $inst] [list [$inst getName]]
      }
    }
    set cone_memo($key) $sources
    return $sources
  }

  # Hilbert curve index of a point on an n by n grid, n a power of two
  proc hilbert {x y n} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
      set rx [expr {($x & $s) > 0}]
      set ry [expr {($y & $s) > 0}]
      incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
      if {$ry == 0} {
        if {$rx == 1} {
          set x [expr {$s - 1 - $x}]
          set y [expr {$s - 1 - $y}]
        }
        set t $x
        set x $y
        set y $t
      }
    }
    return $d
  }

  # Replaces an instance by one of another master, keeping its name, place and the pins that both masters have
  proc replace_master {inst master_name} {
    variable block
    variable db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "scan_stitch: no master $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      set iterm [$new findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect $net
      }
    }
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
    return $new
  }

  proc center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  proc port {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan_stitch: no port $name"
    }
    return $bterm
  }

  proc new_net {name} {
    variable block
    set net_name $name
    set suffix 0
    while {[$block findNet $net_name] ne "NULL"} {
      incr suffix
      set net_name "${name}_$suffix"
    }
    return [odb::dbNet_create $block $net_name]
  }

  proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
  }

  proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    return $loads
  }

  # An input port's net, or the output of its port buffer where the flow has already added one
  proc inside_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [new_net [$bterm getName]]
      $bterm connect $net
      return $net
    }
    set loads [input_loads $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
  }

  # The stitch runs in a procedure of its own, so the placement script's variables are left as they were
  proc stitch {} {
    variable block
    variable db
    variable domain_chains
    variable report_path

    # SCAN AND CLOCK PORTS
    foreach name {scan_en core_clk rx_fclk0 rx_fclk1} {
      port $name
    }
    for {set chain 0} {$chain < 10} {incr chain} {
      port "scan_in\[$chain\]"
      port "scan_out\[$chain\]"
    }

    # CLASSIFY REGISTERS
    set scan_flops {}
    set excluded {}
    set qualified {}
    set no_twin {}
    foreach inst [$block getInsts] {
      set kind [kind [$inst getMaster]]
      if {$kind eq "sequential" && [regexp {^DFFHQ[^N]} [[$inst getMaster] getName]]} {
        lappend no_twin [$inst getName]
        continue
      }
      if {$kind ne "scan" && $kind ne "flop"} {
        continue
      }
      set domain [domain $inst]
      if {![dict exists $domain_chains $domain]} {
        lappend excluded [list [$inst getName] "clock $domain"]
        continue
      }
      set sources [cone [[$inst findITerm D] getNet]]
      if {[dict exists $sources reset]} {
        lappend excluded [list [$inst getName] "reset synchronizer"]
        continue
      }

      # One register of another domain behind D marks a synchronizer's first stage, several mark qualified data
      set foreign {}
      dict for {source_domain names} $sources {
        if {$source_domain ne $domain} {
          lappend foreign {*}$names
        }
      }
      if {[llength $foreign] == 1} {
        lappend excluded [list [$inst getName] "first stage of a synchronizer from [lindex $foreign 0]"]
        continue
      }
      if {[llength $foreign] > 1} {
        lappend qualified [$inst getName]
      }
      lappend scan_flops [list [$inst getName] $domain [divided $inst]]
    }
    if {[llength $no_twin] > 0} {
      error "scan_stitch: [llength $no_twin] flops have no scan twin, for example [lindex $no_twin 0]"
    }
    if {[llength $scan_flops] == 0} {
      error "scan_stitch: no scan flops found"
    }

    # SWAP MASTERS
    # Flops that stay off the chains lose their scan multiplexer, and every chain flop is SDFH of its drive and Vt
    set swapped_to_plain 0
    foreach entry $excluded {
      set inst [$block findInst [lindex $entry 0]]
      if {[regexp {^SDFHx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
        replace_master $inst "DFFHQNx[expr {min($drive, 3)}]_ASAP7_75t_$vt"
        incr swapped_to_plain
      }
    }
    set swapped_to_scan 0
    set chain_flops {}
    set cfg_flops {}
    foreach entry $scan_flops {
      lassign $entry name domain divided
      set inst [$block findInst $name]
      if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
        replace_master $inst "SDFHx${drive}_ASAP7_75t_$vt"
        incr swapped_to_scan
      }
      dict lappend chain_flops $domain $name
      if {$divided} {
        lappend cfg_flops $name
      }
    }

    # ORDER BY LOCATION
    # Each domain's flops are sorted along a Hilbert curve over the die, which is cut into chains of equal length.
    set die [$block getDieArea]
    set grid 1024
    set span [expr {max([$die dx], [$die dy])}]
    set chains {}
    dict for {domain names} $chain_flops {
      set keyed {}
      foreach name $names {
        lassign [center [$block findInst $name]] x y
        set grid_x [expr {min($grid - 1, ($x - [$die xMin]) * $grid / $span)}]
        set grid_y [expr {min($grid - 1, ($y - [$die yMin]) * $grid / $span)}]
        lappend keyed [list [hilbert $grid_x $grid_y $grid] $name]
      }
      set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

      set indices [dict get $domain_chains $domain]
      set count [llength $ordered]
      set parts [llength $indices]
      set start 0
      for {set part 0} {$part < $parts} {incr part} {
        set length [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        set chain [lindex $indices $part]

        # Direction that keeps the wires to both ports short
        set scan_in_at [center [port "scan_in\[$chain\]"]]
        set scan_out_at [center [port "scan_out\[$chain\]"]]
        set first [center [$block findInst [lindex $members 0]]]
        set last [center [$block findInst [lindex $members end]]]
        set forward [expr {[distance $scan_in_at $first] + [distance $last $scan_out_at]}]
        set backward [expr {[distance $scan_in_at $last] + [distance $first $scan_out_at]}]
        if {$backward < $forward} {
          set members [lreverse $members]
        }

        # The scan ports are timed on core_clk, so a chain of the core group begins and ends on a core_clk flop
        set core_members [lmap name $members {expr {$name in $cfg_flops ? [continue] : $name}}]
        if {[llength $core_members] < 2} {
          error "scan_stitch: chain $chain has fewer than two core_clk flops"
        }
        set head [lindex $core_members 0]
        set tail [lindex $core_members end]
        set middle [lmap name $members {expr {$name eq $head || $name eq $tail ? [continue] : $name}}]
        dict set chains $chain [list $domain [concat [list $head] $middle [list $tail]]]
      }
    }

    # STITCH
    set scan_en_net [inside_net [port scan_en]]
    set touched {}
    dict for {chain entry} $chains {
      lassign $entry domain members
      set previous [inside_net [port "scan_in\[$chain\]"]]
      foreach name $members {
        set inst [$block findInst $name]
        foreach pin {SI SE} {
          set iterm [$inst findITerm $pin]
          if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
            $iterm disconnect
          }
        }
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en_net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          $qn connect [new_net "${name}_qn"]
        }
        set previous [$qn getNet]
      }

      # The tie that held the port low gives way to the chain's last QN, through the port buffer if there is one
      set scan_out [port "scan_out\[$chain\]"]
      set out_net [$scan_out getNet]
      set source {}
      if {$out_net ne "NULL"} {
        set source [driver $out_net]
      }
      if {[lindex $source 0] eq "iterm" && [is_buffer [[lindex $source 1] getInst]]
          && [llength [input_loads $out_net]] == 0 && [llength [$out_net getBTerms]] == 1} {
        set buffer_input [[[lindex $source 1] getInst] findITerm A]
        if {[$buffer_input getNet] ne "NULL"} {
          lappend touched [$buffer_input getNet]
          $buffer_input disconnect
        }
        $buffer_input connect $previous
      } else {
        if {$out_net ne "NULL"} {
          lappend touched $out_net
          $scan_out disconnect
        }
        $scan_out connect $previous
      }
    }

    # UNUSED TIES
    set removed_ties 0
    foreach net [lsort -unique $touched] {
      set source [driver $net]
      if {[lindex $source 0] ne "iterm"} {
        continue
      }
      set inst [[lindex $source 1] getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed_ties
      }
    }

    # REPORT
    # SDFH has only QN, so a chain of odd length inverts what it shifts.
    set out [open $report_path w]
    set ordered_chains [lsort -stride 2 -integer -index 0 $chains]
    dict for {chain entry} $ordered_chains {
      lassign $entry domain members
      set length [llength $members]
      puts $out "chain $chain domain $domain scan_in scan_in\[$chain\] scan_out scan_out\[$chain\] length $length inverting [expr {$length % 2}]"
    }
    puts $out "swapped to_scan $swapped_to_scan to_plain $swapped_to_plain removed_ties $removed_ties"
    foreach entry $excluded {
      puts $out "excluded [lindex $entry 0] [lindex $entry 1]"
    }
    foreach name $qualified {
      puts $out "qualified $name"
    }
    dict for {chain entry} $ordered_chains {
      set position 0
      foreach name [lindex $entry 1] {
        puts $out "member $chain $position $name"
        incr position
      }
    }
    close $out
    puts "scan_stitch: [dict size $chains] chains of [llength $scan_flops] flops, [llength $excluded] flops off the chains, report in $report_path"
  }
}

scan_stitch::stitch
