# spare cells for metal-only ECOs, made after global placement and the scan stitching, before the repair steps
# and the tree (doc/plan.rst, section Spare cells); sourced at the end of flow/post_global_place.tcl
source $::env(KNOLL_FLOW)/spare_mix.tcl

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  return [expr {round($value * $::spare_dbu)}]
}

# a spare's input pins, without supplies
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# a point moved off every macro's keep-out, to the nearest place outside it in the core
proc spare_legal_point {x y keepouts core_box margin} {
  set x [expr {min(max($x, [$core_box xMin] + $margin), [$core_box xMax] - $margin)}]
  set y [expr {min(max($y, [$core_box yMin] + $margin), [$core_box yMax] - $margin)}]
  for {set round 0} {$round < 4} {incr round} {
    set inside {}
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq {}} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set best {}
    foreach candidate [list [list $x $y0] [list $x $y1] [list $x0 $y] [list $x1 $y]] {
      lassign $candidate cx cy
      if {$cx < [$core_box xMin] + $margin || $cx > [$core_box xMax] - $margin ||
          $cy < [$core_box yMin] + $margin || $cy > [$core_box yMax] - $margin} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best eq {}} {
      return {}
    }
    lassign $best _ x y
  }
  return {}
}

# a lattice point's island, which must find a place
proc spare_lattice_point {x y keepouts core_box margin rule} {
  set point [spare_legal_point $x $y $keepouts $core_box $margin]
  if {$point eq {}} {
    utl::error FLW 960 "No place for a spare island near ([expr {$x / $::spare_dbu}], [expr {$y / $::spare_dbu}]) um."
  }
  return [concat $point $rule]
}

# count of a bin dictionary inside the diamond of radius reach round a point
proc diamond_count {bins x y reach bin} {
  set count 0
  set span [expr {$reach / $bin + 1}]
  set bx [expr {$x / $bin}]
  set by [expr {$y / $bin}]
  for {set i [expr {-$span}]} {$i <= $span} {incr i} {
    for {set j [expr {-$span}]} {$j <= $span} {incr j} {
      set cx [expr {($bx + $i) * $bin + $bin / 2}]
      set cy [expr {($by + $j) * $bin + $bin / 2}]
      if {abs($cx - $x) + abs($cy - $y) > $reach} {
        continue
      }
      set key [list [expr {$bx + $i}] [expr {$by + $j}]]
      if {[dict exists $bins $key]} {
        incr count [dict get $bins $key]
      }
    }
  }
  return $count
}

proc make_spares {} {
  set block $::spare_block
  set db [ord::get_db]
  set reach [spare_um $::env(KNOLL_SPARE_REACH)]
  set dense $::env(KNOLL_SPARE_DENSE)
  set least $::env(KNOLL_SPARE_FLOPS)
  set core_box [$block getCoreArea]

  # keep-outs: a ring macro's edge plus 70 um, beyond its halo and its lines of capture registers, the
  # backpointer macro's plus 35 um
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [spare_um [expr {[$box getDY] > 150 * $::spare_dbu ? 70 : 35}]]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }

  # flip-flops and placed cells of the design, in bins of 10 um
  set bin [spare_um 10]
  set flops {}
  set flop_bins [dict create]
  set cell_bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr cell_bins $key
    if {[$master isSequential] && [$inst findITerm SCD] ne "NULL"} {
      lappend flops [list $x $y]
      dict incr flop_bins $key
    }
  }
  if {[llength $flops] == 0} {
    utl::error FLW 962 "No flip-flop found for the spare islands' reach."
  }

  # the lattice: rows reach apart, points 2 * reach apart, every other row shifted by reach; a point is an
  # island when enough flip-flops lie in its diamond, a point between two of a row when its diamond holds more
  # than the dense count of cells
  set points {}
  set margin [spare_um 30]
  set row 0
  for {set y [expr {[$core_box yMin] + $reach / 2}]} {$y < [$core_box yMax] + $reach} {incr y $reach} {
    set x [expr {[$core_box xMin] + ($row % 2 ? $reach : 0)}]
    for {} {$x < [$core_box xMax] + 2 * $reach} {incr x [expr {2 * $reach}]} {
      if {[diamond_count $flop_bins $x $y $reach $bin] >= $least} {
        lappend points [spare_lattice_point $x $y $keepouts $core_box $margin lattice]
      }
      set between [expr {$x + $reach}]
      if {[diamond_count $cell_bins $between $y $reach $bin] > $dense} {
        lappend points [spare_lattice_point $between $y $keepouts $core_box $margin dense]
      }
    }
    incr row
  }

  # every flip-flop within the reach of an island, exactly
  set uncovered $flops
  set added 0
  while {1} {
    set left {}
    foreach flop $uncovered {
      lassign $flop fx fy
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy) <= $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend left $flop
      }
    }
    if {[llength $left] == 0} {
      break
    }
    if {[incr added] > 200} {
      utl::error FLW 963 "The spare islands still leave [llength $left] flip-flops out of reach."
    }
    # the westmost flip-flop left gets the island, east of it or level with it, that covers most of those left
    lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $left]] 0] fx fy
    set step [spare_um 10]
    set best {}
    for {set dx 0} {$dx <= $reach} {incr dx $step} {
      for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $step} {
        set point [spare_legal_point [expr {$fx + $dx}] [expr {$fy + $dy}] $keepouts $core_box $margin]
        if {$point eq {}} {
          continue
        }
        lassign $point x y
        if {abs($x - $fx) + abs($y - $fy) > $reach} {
          continue
        }
        set count 0
        foreach flop $left {
          if {abs($x - [lindex $flop 0]) + abs($y - [lindex $flop 1]) <= $reach} {
            incr count
          }
        }
        if {$best eq {} || $count > [lindex $best 0]} {
          set best [list $count $x $y]
        }
      }
    }
    if {$best eq {}} {
      utl::error FLW 969 "No spare island can reach the flip-flop at ([expr {$fx / $::spare_dbu}],\
        [expr {$fy / $::spare_dbu}]) um."
    }
    lappend points [list [lindex $best 1] [lindex $best 2] reach]
    set uncovered $left
  }

  # cells of an island, with the tie-low cells last; every input is tied low, eight pins at most on a tie
  set cells {}
  set inputs 0
  set ties 0
  foreach kind $::spare_mix {
    lassign $kind name master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 964 "Spare master $master_name is not in the kit."
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list $name$n $master]
      if {$name eq "lo"} {
        incr ties
      } else {
        incr inputs [llength [spare_inputs $master]]
      }
    }
  }
  if {$ties * 8 < $inputs} {
    utl::error FLW 965 "The spare mix holds $inputs inputs and $ties tie-low cells, more than eight inputs a tie."
  }

  # the island's cells in two rows at its point; the legalizer puts them on sites with the padding rule
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set report [open $::env(RESULTS_DIR)/spare_islands.txt w]
  puts $report "# island x_um y_um rule (flow/spares.tcl)"
  set index 0
  set made 0
  set islands {}
  foreach point $points {
    lassign $point px py rule
    set island [format i%03d $index]
    set width 0
    foreach cell $cells {
      incr width [[lindex $cell 1] getWidth]
    }
    set half [expr {$width / 2}]
    set row_y [expr {[$core_box yMin] + (($py - [$core_box yMin]) / $row_height) * $row_height}]
    set x [expr {$px - $half / 2}]
    set y $row_y
    set filled 0
    set ties_of_island {}
    set insts {}
    foreach cell $cells {
      lassign $cell suffix master
      set inst [odb::dbInst_create $block $master spare_${island}_$suffix]
      if {$filled > $half && $y == $row_y} {
        set x [expr {$px - $half / 2}]
        set y [expr {$row_y + $row_height}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr filled [$master getWidth]
      lappend insts $inst
      incr made
    }
    # tie nets
    set tie_nets {}
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm L_LO] connect $net
        lappend tie_nets $net
      }
    }
    set pin 0
    foreach inst $insts {
      set master [$inst getMaster]
      if {[string match sg13g2_tie* [$master getName]]} {
        continue
      }
      foreach name [spare_inputs $master] {
        [$inst findITerm $name] connect [lindex $tie_nets [expr {$pin / 8}]]
        incr pin
      }
    }
    lappend islands [list $insts $tie_nets]
    puts $report [format "%s %.2f %.2f %s" $island [expr {double($px) / $::spare_dbu}] \
      [expr {double($py) / $::spare_dbu}] $rule]
    incr index
  }
  close $report

  # supplies first, since global_connect skips a dont_touch cell; a flip-flop stays free, since a dont_touch
  # flip-flop stops the tree builder
  global_connect
  foreach island $islands {
    lassign $island insts tie_nets
    foreach inst $insts {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
  }
  set rules [dict create lattice 0 dense 0 reach 0]
  foreach point $points {
    dict incr rules [lindex $point 2]
  }
  utl::info FLW 966 "Spare islands: $index ([dict get $rules lattice] lattice, [dict get $rules dense] dense,\
    [dict get $rules reach] for reach), $made cells, [llength $flops] flip-flops within\
    $::env(KNOLL_SPARE_REACH) um."
}

make_spares
