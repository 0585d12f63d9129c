source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# the committed constraints on the placed netlist
# a name that matches nothing shows as an STA warning, which the log scan in check_floorplan.py turns
# into a failure
read_sdc $::env(FUNC_SDC_FILE)

set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unconstrained endpoints
# each line that check_setup prints below its warning names one, and any one fails
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set open {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name]} {
    continue
  }
  lappend open $name
}
if {[llength $open] > 0} {
  puts [join $open "\n"]
  utl::warn FLW 940 "[llength $open] unconstrained endpoints."
  incr failures
} else {
  utl::info FLW 941 "No unconstrained endpoint."
}

# macros fixed, on the manufacturing grid, inside the core and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::warn FLW 942 "$name is not fixed."
    incr failures
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    utl::warn FLW 943 "$name is off the manufacturing grid at ($x, $y)."
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::warn FLW 944 "$name lies outside the core."
    incr failures
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::warn FLW 945 "$name overlaps $other_name."
      incr failures
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 946 "[llength $macros] macros checked."

# supply pins on their nets, and macro supply pins reached by a via
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 947 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
      incr failures
    }
  }
}
set via_boxes [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  dict set via_boxes $net_name $boxes
}

proc reached {pins boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    set pins [lmap shape [$iterm getGeometries] {lassign $shape layer rect; list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]}]
    if {![reached $pins [dict get $via_boxes [$net getName]]]} {
      utl::warn FLW 948 "[$inst getName]/[[$iterm getMTerm] getName] has no via from the grid."
      incr failures
    }
  }
}

# grid connectivity
# cells are not legal yet, so only the grid itself is traced
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    utl::warn FLW 949 "Power grid check failed on $net_name: $message"
    incr failures
  }
}

if {$failures > 0} {
  utl::error FLW 950 "CI flow check: $failures failures."
}
utl::info FLW 951 "CI flow check passed."
