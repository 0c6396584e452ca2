# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT comes first, so flops, clock gates and clock buffers take it
set vt_flavors {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}

# CORNERS
set corner_code {slow SS fast FF}
set corner_temperature {slow 100 fast 25}

proc cell_libs {corner} {
  global lib_dir vt_flavors corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vt_flavors {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $files
}

# MACROS
# The SRAM views exist at one typical corner only, so both corners read them.
set macro_masters {fakeregfile_128x64 fakeram7_256x34 fakeram_256x128}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# LEF
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# CELL CHOICES
# DFFHQx4 has no scan twin, so every plain flop is mapped to DFFHQN and later swapped for SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_L
set site_name asap7sc7p5t
