# PARASITICS FOR THE OUTBOUND LANE ECO
# As extract.tcl, with the vias' resistance that sign-off's extraction counts (via_resistance.tcl). The lane window is
# a difference of a few tenths of a picosecond between two paths, and on run final-26 the extraction without it read
# the tx1 window 0.26 ps better at SS and 0.14 ps worse at FF than sign-off; with it the flow's timing gave sign-off's
# figures to 0.01 ps.
read_db $::env(EXTRACT_DB)
source [file dirname [info script]]/via_resistance.tcl
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
