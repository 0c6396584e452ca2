source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
# Detailed routing is most of the run, so these stages take 14 threads where the others take 8.
set_thread_count 14
set stage_dir $::env(STAGE_DIR)

# GLOBAL ROUTE
tee -file $stage_dir/congestion.txt [list global_route -congestion_report_file $stage_dir/congestion.rpt -verbose]
estimate_parasitics -global_routing
write_db $stage_dir/global.odb

# FILL
# Filler cells go in before detailed routing, so the router sees their rails. Each threshold flavor has its own
# fillers, because a gap takes the implant of its neighbours. Decap cells are left out because their M1 shapes may
# crowd the routes.
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement
global_connect

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -verbose 1
write_db $::env(STAGE_OUTPUT)

# ANTENNA CHECK
# The kit's technology LEF states no antenna rules, so this report is expected empty; it is kept as the record.
check_antennas -report_file $stage_dir/antenna.rpt -verbose
