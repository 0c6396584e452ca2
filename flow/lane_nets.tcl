# NETS ROUTED IN A SCRATCH COPY
# Routes the nets listed in ROUTE_NETS, which have no wires in ROUTE_PLACED, in a scratch copy that holds every other
# wire as an obstruction (lane_scratch.py, lane_route.tcl), and copies their wires in (lane_copy.py). The whole
# layout is then checked against the design rules, as ROUTE_BEFORE had it and as routed, and no marker may be new.
set script_dir [file dirname [info script]]
set dir $::env(ROUTE_DIR)
set tag $::env(ROUTE_TAG)
source $script_dir/lane_markers.tcl

exec env SCRATCH_INPUT=$::env(ROUTE_PLACED) SCRATCH_NETS=$::env(ROUTE_NETS) SCRATCH_OUTPUT=$dir/${tag}_scratch.odb \
  SCRATCH_WINDOW=$dir/${tag}_window.txt \
  openroad -python -no_init -exit $script_dir/lane_scratch.py > $dir/${tag}_scratch.log 2>@1
exec env SCRATCH_OUTPUT=$dir/${tag}_scratch.odb SCRATCH_DRC=$dir/${tag}_scratch_drc.rpt \
  SCRATCH_ROUTED=$dir/${tag}_scratch_routed.odb \
  openroad -no_init -exit -threads 14 $script_dir/lane_route.tcl > $dir/${tag}_scratch_route.log 2>@1
set markers [llength [lane_markers $dir/${tag}_scratch_drc.rpt]]
if {$markers > 0} {
  error "lane_nets: $markers routing markers in the scratch design, see $dir/${tag}_scratch_drc.rpt"
}
exec env COPY_INPUT=$::env(ROUTE_PLACED) COPY_SCRATCH=$dir/${tag}_scratch_routed.odb COPY_NETS=$::env(ROUTE_NETS) \
  COPY_OUTPUT=$::env(ROUTE_OUTPUT) openroad -python -no_init -exit $script_dir/lane_copy.py > $dir/${tag}_copy.log 2>@1
# One check at a time: two side by side ran out of memory.
foreach {db side} [list $::env(ROUTE_BEFORE) before $::env(ROUTE_OUTPUT) after] {
  exec env CHECK_DB=$db CHECK_DRC=$dir/${tag}_drc_$side.rpt \
    openroad -no_init -exit -threads 14 $script_dir/lane_check.tcl > $dir/${tag}_drc_$side.log 2>@1
}
set new_markers [lane_new_markers $dir/${tag}_drc_before.rpt $dir/${tag}_drc_after.rpt]
set handle [open $::env(ROUTE_NETS)]
set count [llength [lsearch -all -inline -not [split [read $handle] \n] {}]]
close $handle
puts "lane_nets: $count nets routed in the scratch design, [llength $new_markers] new markers in the layout"
if {[llength $new_markers]} {
  error "lane_nets: new routing markers, first: [lindex $new_markers 0]"
}
