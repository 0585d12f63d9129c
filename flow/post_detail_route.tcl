# the held clock nets get their own wires and guides back (flow/route_tree_first.tcl)
source $::env(KNOLL_FLOW)/clock_routes.tcl
set held {}
foreach net [tree_nets] {
  if {[$net isSpecial]} {
    lappend held $net
  }
}
release_routes [list $held [read_guides_file $::env(RESULTS_DIR)/5_1_grt_held.guides] \
  [read_wires_file $::env(RESULTS_DIR)/5_1_grt_held.wires]]
utl::info FLW 914 "[llength $held] held clock nets released."
