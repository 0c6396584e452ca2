source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/routing.tcl
set stage_dir $::env(STAGE_DIR)

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
write_db $stage_dir/global.odb

# CHANNELS
# The soft blockages between stacked macros have served global placement. Repair buffers may use those rows.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file dirname [info script]]/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports leaves out inputs held by case analysis, so scan_en and test_mode get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}

# SCAN ENABLE TREE
# scan_en reaches about 10,000 pins. A tree planned on the placed loads takes it down to groups of 48 before
# repair, which otherwise buffers the whole net at once and leaves long wires over its slew limit.
source [file dirname [info script]]/scan_enable_tree.tcl

# DESIGN REPAIR
foreach tie [list $tie_low_cell $tie_high_cell] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}
estimate_parasitics -placement
repair_design
detailed_placement
write_db $stage_dir/repaired.odb

# TIMING REPAIR
# The outbound lane window compares data with its forwarded clock on one edge, which means nothing while clocks
# are ideal. Those ports are left out of repair in this session and are balanced after the tree is built.
set_false_path -to [get_ports {tx0_data[*] tx1_data[*]}]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
check_placement

# SUPPLY PINS OF NEW CELLS
global_connect

estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
write_db $::env(STAGE_OUTPUT)

# CONGESTION ESTIMATE
tee -file $stage_dir/congestion.txt {global_route -allow_congestion -verbose}
