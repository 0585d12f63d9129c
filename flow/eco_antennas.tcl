# repair ECO on the routed database, timed with the sign-off's extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(KNOLL_FLOW)/kit/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(KNOLL_FLOW)/eco_lib.tcl
read_eco_timing

set before [placement_now]

# nets named by the router's report
set nets [dict create]
report_nets $::env(ECO_DRC_REPORT) nets
utl::info FLW 1020 "[dict size $nets] nets named by the router's report."

# clock nets that the router took far around their pins (flow/detoured_clocks.py), which put clock-pin
# slew over its limit at the typical corner
set detoured [detoured_nets $::env(ECO_DETOUR_LIST) nets]
utl::info FLW 1021 "$detoured detoured clock nets."

remove_fillers

# antennas on the detailed routes, ahead of the edits so that one detailed route serves them all
set violations [check_antennas]
utl::info FLW 1022 "$violations nets over the antenna ratio limit on the routed database."
if {$violations > 0} {
  repair_antenna_nets 20
}

# slew, capacitance, setup and hold
# the margins cover the typical corner, which this session does not load, and the change of parasitics
# from the new routes: the SRAM pins' limits of 64 fF and 0.595 ns were missed by up to 13% and 2% after the
# first ECO without margins
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# every net of a new, resized or moved cell is routed again
changed_nets $before nets
utl::info FLW 1023 "Rerouting [dict size $nets] nets."
destroy_wires $nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

# one more antenna round for the rerouted nets, whose router passes stop early since only the diodes'
# stubs are new
set violations [check_antennas]
utl::info FLW 976 "$violations nets over the antenna ratio limit after rerouting."
if {$violations > 0} {
  repair_antenna_nets 20
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 24 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
