set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Liberty of one corner (SS or FF) for every Vt, then the macros that the database holds
proc read_corner {corner database} {
  global library_dir
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}$suffix
    }
  }

  # The macros have a typical view only, so both corners read the same file
  set probe [odb::dbDatabase_create]
  odb::read_db $probe $database
  set macros {}
  foreach library [$probe getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend macros [$master getName]
      }
    }
  }
  odb::dbDatabase_destroy $probe
  set ::macro_masters [lsort -unique $macros]
  foreach macro $::macro_masters {
    read_liberty $library_dir/$macro.lib
  }

  read_db $database
}

proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Extracted parasitics on a routed database, placement estimates before routing
proc annotate_parasitics {spef} {
  global platform_dir
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return extracted
  }
  # Clock nets are routed on M4 to M7, so their estimate takes M5 rather than the platform's generic clock wire
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  return "estimated (clock wires as M5)"
}

# A session per corner, because a generated clock's latency mixes corners when several are loaded
proc run_corners {script corners} {
  set failed 0
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads 4 $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  unset ::env(CHECK_CORNER)
  return $failed
}

proc read_lines {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path r]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}
