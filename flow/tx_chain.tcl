# Cells from a lane's leaf net to its clock pin, in signal order. The leaf net is the first one up the chain that
# also clocks a flop.
proc tx_chain {lane} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm tx_fclk$lane] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "tx_chain: tx_fclk$lane has no driver at [$net getName]"
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      error "tx_chain: [$inst getName] on the tx_fclk$lane chain is not a buffer"
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        return $chain
      }
    }
    if {[llength $chain] > 6} {
      error "tx_chain: no leaf within six cells of tx_fclk$lane"
    }
  }
}

# Threshold variants of a cell that the kit has, its own first
proc tx_variants {inst} {
  set master [[$inst getMaster] getName]
  set variants [list $master]
  foreach vt {L R SL} {
    set name [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$vt]
    if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
      continue
    }
    set usable 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable} {
      lappend variants $name
    }
  }
  return $variants
}

# The lane cells are held against repair, so a swap lifts the hold for its own change only.
proc tx_swap {inst master_name} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $held
}
