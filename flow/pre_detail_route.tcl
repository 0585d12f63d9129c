# the clock nets above the leaf level are routed first and alone, with the other nets' guides taken away,
# and then held as special wiring while the flow's detailed route does the rest (flow/clock_routes.tcl)
# a net that this first route leaves with a marker is not held: its wire goes, and it is routed with the rest
source $::env(KNOLL_FLOW)/clock_routes.tcl
set tree [tree_nets]
set saved [take_guides [other_nets $tree]]
set tree_report $::env(REPORTS_DIR)/5_route_tree_drc.rpt
file delete -force $tree_report
# the detailed router takes its layer range from set_routing_layers: Metal4 and Metal5 only, so that each
# pin is reached by a via stack straight up, and the trunk passes the Metal5 supply pads on Metal4 and Metal5
# (on run r14's placement, this route with the flow's range left 2,492 shapes on Metal2 and Metal3 beyond a
# pin's via stack, and with this range none)
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $tree_report -droute_end_iter 30 -verbose 1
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
set ::held_tree_nets [hold_routes $hold]
utl::info FLW 913 "[llength $tree] clock nets above the leaf level routed first: [llength [lindex $::held_tree_nets 0]] held,\
  $freed with markers routed again with the other nets."
