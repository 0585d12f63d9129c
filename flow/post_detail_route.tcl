# the held clock nets get their own wires back (flow/pre_detail_route.tcl)
release_routes $::held_tree_nets
utl::info FLW 914 "[llength [lindex $::held_tree_nets 0]] held clock nets released."
