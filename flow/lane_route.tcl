# ROUTING OF THE SCRATCH DESIGN
read_db $::env(SCRATCH_OUTPUT)
source [file dirname [info script]]/routing.tcl
global_route -verbose
detailed_route -output_drc $::env(SCRATCH_DRC) -verbose 1
write_db $::env(SCRATCH_ROUTED)
