source [file dirname [info script]]/setup.tcl
set stage_dir $::env(STAGE_DIR)

source [file dirname [info script]]/scan_swap.tcl
source [file dirname [info script]]/floorplan.tcl
write_db $stage_dir/macros.odb
source [file dirname [info script]]/taps.tcl
source [file dirname [info script]]/tx_launch.tcl
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/reserve_m7.tcl
write_db $::env(STAGE_OUTPUT)
