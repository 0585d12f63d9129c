# the clock nets above the leaf level are detailed-routed first and alone on the global route's database, with
# the other nets' guides taken away, and written back held as special wiring, so that the flow's detailed
# route does the rest around them (flow/clock_routes.tcl); flow/post_detail_route.tcl releases them
# a net that this first route leaves with a marker is not held: its wire goes, and it is routed with the rest
# this is a session of its own (make grt), since the detailed router keeps the layer range of its first call
# for the whole session: a second call in the detailed route's session took Metal4 and Metal5 for every net
# (DRT-0155), and the global route's session has already run pin access with the flow's range
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(KNOLL_FLOW)/clock_routes.tcl
set tree [tree_nets]
foreach net $tree {
  if {[$net isSpecial]} {
    utl::info FLW 917 "The global route's database holds its clock nets already; left as it is."
    exit
  }
}
set saved [take_guides [other_nets $tree]]
set tree_report $::env(REPORTS_DIR)/5_route_tree_drc.rpt
file delete -force $tree_report
# the detailed router takes its layer range from set_routing_layers: Metal4 and Metal5 only, so that each
# pin is reached by a via stack straight up, and the trunk passes the Metal5 supply pads on Metal4 and Metal5
# (on run r14's placement, this route with the flow's range left 2,492 shapes on Metal2 and Metal3 beyond a
# pin's via stack, and with this range none)
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
# on r14's placement the markers fell to 10 in four passes and stayed there to the 30th (12 minutes)
detailed_route -output_drc $tree_report -droute_end_iter 12 -verbose 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
give_guides $saved
set marked [report_net_names $tree_report]
set hold {}
set freed 0
foreach net $tree {
  if {[dict exists $marked [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr freed
  } else {
    lappend hold $net
  }
}
lassign [hold_routes $hold] held guides wires
write_guides_file $guides $::env(RESULTS_DIR)/5_1_grt_held.guides
write_wires_file $wires $::env(RESULTS_DIR)/5_1_grt_held.wires
utl::info FLW 913 "[llength $tree] clock nets above the leaf level routed first: [llength $held] held,\
  $freed with markers left to the detailed route."
clear_pin_access
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
