# LANE LEAF NETS ROUTED AGAIN
# Each launch flop pair has its clock pins at the row's two ends, so a lane's leaf net runs as two M3 trunks, one
# over each column of flops, joined by an M2 bridge beside the leaf buffer. In run final-28 the router gave tx1 a
# bridge with two jogs to the east trunk, and the east flops were clocked 3.5 ps after the west ones at SS (tx0,
# routed straight, 0.1 ps). Routed again alone in a scratch copy, the bridge came out straight and the difference
# fell to about 1.5 ps. The leaf nets of the lanes in LANE_LEAVES are routed again so (lane_nets.tcl).
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set names {}
foreach lane $::env(LANE_LEAVES) {
  set net [$block findNet tx${lane}_leaf_clk]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "lane_leaf: no routed leaf net for tx$lane"
  }
  odb::dbWire_destroy [$net getWire]
  lappend names [$net getName]
}
if {[llength $names] == 0} {
  write_db $::env(STAGE_OUTPUT)
  exit
}
write_db $stage_dir/leaf_placed.odb
set handle [open $stage_dir/leaf_nets.txt w]
puts $handle [join $names \n]
close $handle
exec env ROUTE_PLACED=$stage_dir/leaf_placed.odb ROUTE_NETS=$stage_dir/leaf_nets.txt \
  ROUTE_BEFORE=$::env(STAGE_INPUT) ROUTE_OUTPUT=$::env(STAGE_OUTPUT) ROUTE_DIR=$stage_dir ROUTE_TAG=leaf \
  openroad -no_init -exit [file dirname [info script]]/lane_nets.tcl > $stage_dir/leaf_route.log 2>@1
puts [exec tail -n 1 $stage_dir/leaf_route.log]
