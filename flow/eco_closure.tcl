# closure ECO on the routed database, in rounds. The first is timed with the sign-off's extracted
# parasitics. Each later one is timed with this session's extraction of the routes so far, scaled per
# corner as the sign-off scales its own (capacitance times 1.12 at the slow corner and 0.88 at the fast
# one), and runs only while that extraction shows a setup, hold, slew or capacitance miss, an antenna
# (SRAM inputs counted with the metal inside the macro), a gate within 10% of its antenna limit or router
# markers that the last round reduced, at most ECO_ROUNDS rounds in all.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(KNOLL_FLOW)/kit/padding.tcl
source $::env(KNOLL_FLOW)/eco_lib.tcl
source $::env(KNOLL_FLOW)/clock_routes.tcl
set block [ord::get_db_block]
file delete -force $::env(REPORTS_DIR)/6_eco_drc.rpt
set ::eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
# the setup margin that each round repairs to, and below which a round counts setup as missed: the flow's
# own, SETUP_SLACK_MARGIN
set ::eco_setup_margin $::env(SETUP_SLACK_MARGIN)
# the flow's cells only: the platform's list and the flow's own (DONT_USE_CELLS), which the stock steps set
# themselves and a session of its own must set too
set_dont_use $::env(DONT_USE_CELLS)

read_eco_timing
report_check_types -max_slew -max_capacitance -violators

# extraction of the current routes with the platform's rules in a session of its own (flow/eco_extract.tcl),
# read for both corners; returns the number of misses: setup and hold as one each, and every slew and
# capacitance violator
proc extract_routes {name} {
  set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/$name.odb
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(ECO_EXTRACT_ODB)
  exec [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) $::env(KNOLL_FLOW)/eco_extract.tcl \
    >@ stdout 2>@ stderr
  set raw $::env(ECO_EXTRACT_SPEF)
  file delete $::env(ECO_EXTRACT_ODB)
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${name}_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $raw > $spef
    # grep fails, and the script with it, when the unit line was not there to scale
    exec grep -q "^\\*C_UNIT $scale PF\$" $spef
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set worst [worst_capacitance_pin]
  if {[llength $worst] > 0 && [lindex $worst 3] < 0} {
    utl::info FLW 993 "Worst capacitance: [lindex $worst 0], [lindex $worst 2] pF against [lindex $worst 1]."
    incr misses
  }
  # setup counts as missed below the margin that each round repairs to
  if {[sta::worst_slack -max] < $::eco_setup_margin} {
    incr misses
  }
  if {[sta::worst_slack -min] < 0} {
    incr misses
  }
  utl::info FLW 979 "$name: setup [format %.3f [sta::worst_slack -max]] ns, hold\
    [format %.3f [sta::worst_slack -min]] ns, [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violators."
  return $misses
}

# slew, capacitance, setup and hold on the current parasitics, with margins for the typical corner,
# which this session does not load, and for the change of parasitics from the new routes. The cells of
# the routed database stay locked while the new and resized ones are legalized, so that only their nets
# are routed again.
# runs inside the round's incremental global route, which eco_round starts
proc repair_all {slew_margin cap_margin setup_margin hold_margin} {
  set before [placement_now]
  buffer_delay_cell_loads
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  buffer_macro_outputs 3
  buffer_slew_violators
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  set locked [lock_placed $before]
  detailed_placement
  unlock $locked
  check_placement -verbose
}

# the detailed router is bounded: on the patched database of run r11 it went from 7,315 to 43 markers in
# 16 passes, rose to 109 in the 17th, where it rips up whole regions again, and then ran one worker for
# an hour. The nets of the markers it leaves are routed again in the next round.
set ::eco_route_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 16}]
set ::eco_hold_tree [expr {[info exists ::env(ECO_HOLD_TREE)] && $::env(ECO_HOLD_TREE) eq "1"}]
# With ECO_HOLD_TREE = 1, the clock nets above the leaf level that the round leaves alone are held as special
# wiring meanwhile (flow/clock_routes.tcl), since the router otherwise moves them with their neighbours. The stored pin
# access is cleared first, as for the flow's detailed route of held nets, since new cells beside held nets
# are the state in which the router crashed writing access points back.
# The tree's nets on the cells of a net that the last router report names are not held, so that the router
# may move them with it: the leaf net clknet_5_26_0_clk_trunk_3_0 of run r15's trials, which crosses the
# backpointer macro on TopMetal1, kept a Metal5 landing on a reserved track through every pass, since the
# held stack of its driver's input took the spot where its landing fitted on r14.
proc eco_route {nets} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  if {![file exists $report]} {
    set report $::env(ECO_DRC_REPORT)
  }
  set free [dict create]
  foreach name [dict keys [report_net_names $report]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] ne "NULL"} {
          dict set free [[$other getNet] getName] 1
        }
      }
    }
  }
  set hold {}
  foreach net [tree_nets] {
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    if {[dict exists $free [$net getName]]} {
      utl::info FLW 995 "Clock net [$net getName] above the leaf level is not held: it shares a cell with a net of\
        the last router report."
      continue
    }
    lappend hold $net
  }
  clear_pin_access
  # the hold is off unless ECO_HOLD_TREE is 1: with it, run r15b's ECO stopped inside the router in its third
  # round (DRT-0053); without it, the same ECO ended in two rounds with no marker, and its routes left 9
  # shapes of 3 tree nets on Metal2 and Metal3, which make eco then routes again on Metal4 and Metal5
  # (flow/eco_tree_layers.tcl)
  if {!$::eco_hold_tree} {
    set hold {}
  }
  set held [hold_routes $hold]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter $::eco_route_passes -verbose 1
  release_routes $held
}

# antennas, repairs, then one detailed route for the changed nets and those of the last markers
proc eco_round {round slew_margin cap_margin setup_margin hold_margin nets_name} {
  upvar 1 $nets_name nets
  set before [placement_now]
  set violations [check_antennas]
  utl::info FLW 975 "Round $round: $violations nets over the antenna ratio limit."
  set entries [antenna_gate_ratios]
  # repaired with a margin even when none is over: the kit's layered rule deck found a repair buffer's input
  # at 200.4 against 200 on run r14, where check_antennas found none
  repair_antenna_nets 20
  # the incremental global route starts before the diodes are connected, so that their nets are routed
  # again before repair_design reads their global routes, which would otherwise lack the diode's pin
  # (RSZ-0074)
  global_route -start_incremental
  diode_macro_inputs 10 [antenna_gate_ratios]
  diode_near_limit_gates 10 $entries
  repair_all $slew_margin $cap_margin $setup_margin $hold_margin
  if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
    report_nets $::env(REPORTS_DIR)/6_eco_drc.rpt nets
  }
  changed_nets $before nets
  utl::info FLW 970 "Round $round reroutes [dict size $nets] nets."
  destroy_wires $nets
  global_route -end_incremental
  if {[dict size $nets] > 0} {
    eco_route $nets
  }
}

proc marker_count {} {
  set path $::env(REPORTS_DIR)/6_eco_drc.rpt
  if {![file exists $path]} {
    return 0
  }
  set report [open $path r]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# round 1: the nets named by the flow router's report, and clock nets that the router took far around
# their pins (flow/detoured_clocks.py), are routed again with the repairs
set nets [dict create]
report_nets $::env(ECO_DRC_REPORT) nets
utl::info FLW 971 "[dict size $nets] nets named by the router's report."
set detoured [detoured_nets $::env(ECO_DETOUR_LIST) nets]
utl::info FLW 974 "$detoured detoured clock nets."
remove_fillers

# metal5 kept off a strip inside each macro along its pin edge while the ECO routes
# the router ran Metal5 jogs just inside an SRAM's pin edge and dropped onto the macro's Metal4 supply pins
# there, and left the shorts (run r14); the strips go again before the database is written, so that the
# abstract keeps the reserved tracks open
set pin_edge_strips {}
set strip_depth [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    incr pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr pins
  }
  if {$pins == 0} {
    continue
  }
  if {$pin_y / $pins > ([$box yMin] + [$box yMax]) / 2} {
    set strip [list [$box xMin] [expr {[$box yMax] - $strip_depth}] [$box xMax] [$box yMax]]
  } else {
    set strip [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip_depth}]]
  }
  lappend pin_edge_strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] {*}$strip]
}
utl::info FLW 990 "Metal5 kept off [llength $pin_edge_strips] macro pin edges while the ECO routes."

eco_round 1 15 20 $::eco_setup_margin 0.05 nets

# later rounds on this session's extraction
# a detailed route later in this session keeps the markers of an earlier one after their wires are gone
# (run r13: the same four shorts through every round, none on the written database), so markers that do
# not fall from one round to the next start no further round and are left to the sign-off's router check
set last_markers -1
for {set round 2} {$round <= $::eco_rounds} {incr round} {
  set misses [extract_routes 6_eco_round[expr {$round - 1}]]
  set antennas [check_antennas]
  set entries [antenna_gate_ratios]
  set macro_antennas [llength [macro_input_antennas 10 $entries]]
  set near [llength [near_limit_gates 10 $entries]]
  set markers [marker_count]
  utl::info FLW 977 "After round [expr {$round - 1}]: $misses timing misses, $antennas antenna nets,\
    $macro_antennas SRAM inputs and $near other gates near the antenna limit, $markers router markers."
  set falling [expr {$last_markers < 0 || $markers < $last_markers}]
  if {$misses == 0 && $antennas == 0 && $macro_antennas == 0 && $near == 0 && ($markers == 0 || !$falling)} {
    break
  }
  set last_markers $markers
  set nets [dict create]
  eco_round $round 10 10 $::eco_setup_margin 0.03 nets
}

set misses [extract_routes 6_eco_final]
utl::info FLW 978 "Closure ECO ends with $misses timing misses, [llength [macro_input_antennas 10 [antenna_gate_ratios]]] SRAM inputs\
  near the antenna limit, [marker_count] router markers."
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

foreach strip $pin_edge_strips {
  odb::dbObstruction_destroy $strip
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
