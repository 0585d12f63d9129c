# the clock nets above the leaf level that the closure ECO's routes left with a shape on Metal1 to Metal3
# beyond a pin's via stack, or that the ECO's last router report names, are routed again, alone and on
# Metal4 and Metal5, while every other net is held as special wiring (flow/clock_routes.tcl)
# the ECO routes with the flow's layer range and does not hold the tree (ECO_HOLD_TREE), so its router moves
# tree nets with their neighbours: on run r15b's ECO it left 9 such shapes on 3 nets beside new repair cells.
# This is a session of its own, since the detailed router keeps the layer range of its first call for the
# whole session (DRT-0155).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(KNOLL_FLOW)/clock_routes.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# the margin around a pin within which its via stack and access patches lie, as scripts/check_rules.py takes it
set stack_margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set low_layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]

# shapes of a net's wire on Metal1 to Metal3 (a via by its bottom layer) that lie beyond the margin around
# every pin of the net, its ports' pins included
proc low_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  set pins {}
  foreach box $boxes {
    lappend pins [list [expr {[$box xMin] - $::stack_margin}] [expr {[$box yMin] - $::stack_margin}] \
      [expr {[$box xMax] + $::stack_margin}] [expr {[$box yMax] + $::stack_margin}]]
  }
  set count 0
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ni $::low_layers} {
        continue
      }
      set inside 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr count
      }
    }
  }
  return $count
}

proc low_tree_nets {} {
  set low {}
  foreach net [tree_nets] {
    set count [low_shapes $net]
    if {$count > 0} {
      utl::info FLW 959 "Clock net [$net getName] above the leaf level has $count shapes below Metal4 beyond a\
        pin's via stack."
      lappend low $net
    }
  }
  return $low
}

set low [low_tree_nets]
utl::info FLW 967 "[llength $low] clock nets above the leaf level with shapes below Metal4 after the closure ECO."
# A net above the leaf level that the ECO's router report names (a Metal5 spacing marker against a reserved
# track, say) gets new guides from a global route of its own, since its old guides led to the marker.
set named [report_net_names $::env(REPORTS_DIR)/6_eco_drc.rpt]
set marked {}
foreach net [tree_nets] {
  if {[dict exists $named [$net getName]] && $net ni $low} {
    lappend marked $net
  }
}
utl::info FLW 938 "[llength $marked] other clock nets above the leaf level named by the closure ECO's router report."
if {[llength $low] + [llength $marked] == 0} {
  exit
}

remove_fillers
foreach net [concat $low $marked] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach net $marked {
  $net clearGuides
}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  lappend others $net
}
set held [hold_routes $others]
utl::info FLW 968 "[llength [lindex $held 0]] routed nets held while [expr {[llength $low] + [llength $marked]}]\
  clock nets are routed again."
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
if {[llength $marked] > 0} {
  set_nets_to_route_checked $marked
  global_route -congestion_iterations 100
}
clear_pin_access
set report $::env(REPORTS_DIR)/6_eco_tree_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 12 -verbose 1
release_routes $held
set markers [dict size [report_net_names $report]]
set left [llength [low_tree_nets]]
utl::info FLW 934 "Clock nets routed again on Metal4 and Metal5: $left still with shapes below Metal4,\
  $markers nets named by the router's report."
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
