# port budgets follow the built tree, so the constraints are read again after balancing and before timing repair
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(KNOLL_FLOW)/clock_leaves.tcl
source $::env(KNOLL_FLOW)/clock_balance.tcl
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
# tree cells clear of the Metal4 supply straps, so that their pins are reached from Metal4 straight
# above them (flow/clock_routes.tcl); 1.2 um leaves room for a Via3 landing and its spacing to the strap
source $::env(KNOLL_FLOW)/clock_routes.tcl
tree_cells_off_straps 1.2
detailed_placement
estimate_parasitics -placement
