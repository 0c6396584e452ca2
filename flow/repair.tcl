source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
set stage_dir $::env(STAGE_DIR)

# PARASITICS
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
# Hold is mended at the fast corner and setup at the slow corner, each in its own session. Setup repair keeps the
# hold buffers. The outbound lane window is balanced by hand after the tree, so repair leaves those pins alone.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
if {$::env(REPAIR) eq "hold"} {
  repair_timing -hold -hold_margin 10 -verbose
} else {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -verbose
}
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
write_db $::env(STAGE_OUTPUT)
