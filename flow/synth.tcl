yosys -import
source [file dirname [info script]]/platform.tcl

set top $::env(DESIGN_TOP)
set out_dir $::env(STAGE_DIR)
set period_ps $::env(CORE_PERIOD_PS)
file mkdir $out_dir/lib

# LIBERTY
# ABC is given unzipped run-time copies of the slow corner, the corner that sets the logic depth.
set libs {}
foreach lib [concat [cell_libs slow] $macro_libs] {
  set copy $out_dir/lib/[file tail [string map {.gz {}} $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gunzip -c $lib > $copy
  } else {
    file copy -force $lib $copy
  }
  lappend libs $copy
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

# READ
# The slang frontend elaborates the SystemVerilog. Module boundaries are kept until synth flattens them, so flop
# and cell names carry the instance path.
plugin -i slang
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(DESIGN_FILES)
setattr -unset init
hierarchy -check -top $top

# KEPT REGISTERS
# opt_merge reads the keep attribute of cells only, and slang puts it on the register's wire, so it moves from the
# wire to the flops that drive it. Left on the wire it would also keep the register's own polarity alive as an
# inverter beside the pin. The outbound launch registers carry it, to keep each launch flop on its own pin.
yosys proc
setattr -set keep 1 w:* a:keep %i {%ci1:+[Q]} t:* %i
setattr -unset keep w:* a:keep %i

# ELABORATE AND MAP TO GENERIC GATES
# -nofsm keeps every state register in the RTL's own encoding: the sign-off proof against the RTL found no partner for
# the two indirect-access state registers that the FSM pass had re-encoded (run final-2).
synth -top $top -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
opt_clean -purge

# CLOCK GATES
# The kit has no flop with enable or synchronous reset, so both become logic ahead of the gating pass.
# Inferred gates tie SE low here, and the scan step joins them to scan_en with the flops.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 \
  -cell {$_DFFE_PN0P_} 01 -cell {$_DFFE_PN1P_} 01
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register bit they hold, which keeps names stable for equivalence and constraints.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $out_dir/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -D $period_ps -constr $constraints {*}$lib_args {*}$dont_use_args \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# CONSTANTS AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# CHECK AND WRITE
tee -o $out_dir/check.txt check -mapped
tee -o $out_dir/stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $::env(STAGE_OUTPUT)
