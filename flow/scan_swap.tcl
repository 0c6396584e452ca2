# SCAN FLOPS
# Plain flops become SDFH of the same drive and threshold. SE joins scan_en, and SI waits on a tie cell until
# the chains are stitched after global placement. First synchronizer stages stay plain and off the chains.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set off_chain $::env(OFF_CHAIN_PATTERNS)

set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low_cell 0]] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm [lindex $tie_low_cell 1]] connect $tie_net

set plain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set kept 0
  foreach pattern $off_chain {
    if {[string match $pattern [$inst getName]]} {
      set kept 1
    }
  }
  if {!$kept} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}

foreach pair $plain_flops {
  lassign $pair inst scan_name
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $tie_net
}

# CLOCK GATES
# Gates inferred in synthesis have SE on a tie cell. In shift they must pass the clock too.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      $enable_pin disconnect
      $enable_pin connect $scan_enable
      incr gates
      break
    }
  }
}
puts "scan: [llength $plain_flops] flops swapped for SDFH, $gates clock gates joined to scan_en"
