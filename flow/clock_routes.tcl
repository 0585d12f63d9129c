# procedures for the clock nets above the leaf level (sourced by flow/kit/clock_layers.tcl, flow/post_cts.tcl,
# flow/route_tree_first.tcl, flow/post_detail_route.tcl and flow/eco_closure.tcl)
#
# The product rule keeps these nets on Metal4 and Metal5 beyond each pin's via stack. Their global guides
# are there (route_trunks_high), but on run r14 the detailed router left 2,992 shapes of them on Metal2 and
# Metal3: pin access under the Metal4 supply straps (1,196 of 3,239 tree cells had a pin there), hops under
# the straps and jogs between stacked vias, made while it shared the lower layers with every other net.
# Routed alone from Metal4 up after the tree cells were moved off the straps, the same nets left no
# Metal2 or Metal3 wire. The flow therefore places the tree cells clear of the straps, routes these nets
# first and alone, and holds their wires as special wiring while the other nets are routed.

# clock nets whose loads are all tree cells (buffers, inverters, clock gates), with no register or macro;
# an antenna diode counts as neither, as in scripts/check_rules.py: on run r21 the closure ECO put one on a
# tree net, which this took for a sink, so that the ECO's tree step left the net's Metal2 and Metal3 wire
proc tree_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|clkbuf|clkinv|s?lgcp)} [$master getName]]} {
        incr sinks
      } else {
        incr loads
      }
    }
    if {$loads > 0 && $sinks == 0} {
      lappend nets $net
    }
  }
  return $nets
}

# set_nets_to_route for database nets, by their names without the database's escapes: given the escaped
# names, a list such as clknet_0_u_accum.gen_working\[47\].entry_clk found none of the gated trees' nets
# (988 STA-0361 warnings on release 1.3's global route), and those nets kept their routes. Every net must
# be found.
proc set_nets_to_route_checked {nets} {
  set names [lmap net $nets {string map {\\ {}} [$net getName]}]
  set found [llength [get_nets -quiet $names]]
  if {$found != [llength $names]} {
    utl::error FLW 909 "Only $found of [llength $names] nets to route found by name."
  }
  set_nets_to_route $names
}

# Metal4 supply straps of the grid, as {xMin xMax yMin yMax} in database units
proc metal4_straps {} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4" || [$box getDY] < 5 * [$box getDX]} {
          continue
        }
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

# whether a signal pin of inst lies under a strap or within margin (database units) of one in x
proc pin_near_strap {inst straps margin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach strap $straps {
      lassign $strap x0 x1 y0 y1
      if {[$pin xMin] < $x1 + $margin && [$pin xMax] > $x0 - $margin && [$pin yMin] < $y1 && [$pin yMax] > $y0} {
        return 1
      }
    }
  }
  return 0
}

# Each cell of a tree net with a signal pin within margin_um of a Metal4 strap (the trunk's FIRM buffers too)
# is moved by whole sites, in its own row or up to four rows away and at most 60 sites along, to the
# nearest spot inside a row where no signal pin is near a strap and no other tree or fixed cell lies, and
# made FIRM so that later legalisation leaves it there. Every other tree cell is made FIRM too, and the other
# cells are then legalised around them. A cell that finds no spot stays and is counted. Returns the number of
# tree cells still near a strap.
proc tree_cells_off_straps {margin_um} {
  # the cells that the tree's steps have just inserted (split, fanout and delay buffers, on top of the cells
  # they serve) are legalised first, so that every tree cell is judged, and kept, where it will stay
  detailed_placement
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set straps [metal4_straps]
  if {[llength $straps] == 0} {
    utl::error FLW 955 "No Metal4 supply strap found."
  }
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set grid_x [[$first_row getBBox] xMin]
  set row_height [[$first_row getSite] getHeight]
  # row spans and orientation by origin y, since the rows stop at the macros
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set cells [dict create]
  foreach net [tree_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED FIRM}} {
        continue
      }
      dict set cells [$inst getName] $inst
    }
  }
  # boxes that a moved cell must not overlap, by row: every tree cell, and every cell that legalisation
  # does not move
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [dict exists $cells [$inst getName]]} {
      set box [$inst getBBox]
      dict set taken [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    }
  }
  # candidate offsets, nearest first
  set offsets {}
  foreach rows_away {0 1 -1 2 -2 3 -3 4 -4} {
    for {set step 0} {$step <= 60} {incr step} {
      foreach sign {1 -1} {
        if {$step == 0 && $sign < 0} {
          continue
        }
        lappend offsets [list [expr {$step + 12 * abs($rows_away)}] [expr {$sign * $step}] $rows_away]
      }
    }
  }
  set offsets [lsort -integer -index 0 $offsets]
  set moved 0
  set stuck 0
  dict for {name inst} $cells {
    if {![pin_near_strap $inst $straps $margin]} {
      continue
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set old_y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    set width [[$inst getMaster] getWidth]
    # a cell that the clock balancing has just inserted is not legal yet: its spots count from the nearest
    # row and site (run r15: seven balance buffers on one unaligned spot found none)
    set base_y [lindex [lsort -integer -index 1 [lmap row_y [dict keys $rows] {list $row_y [expr {abs($row_y - $y)}]}]] 0 0]
    set base_x [expr {$grid_x + round(double($x - $grid_x) / $site) * $site}]
    set done 0
    foreach offset $offsets {
      lassign $offset - steps rows_away
      set nx [expr {$base_x + $steps * $site}]
      set ny [expr {$base_y + $rows_away * $row_height}]
      if {![dict exists $rows $ny]} {
        continue
      }
      set row_orient ""
      foreach span [dict get $rows $ny] {
        if {$nx >= [lindex $span 0] && $nx + $width <= [lindex $span 1]} {
          set row_orient [lindex $span 2]
        }
      }
      if {$row_orient eq ""} {
        continue
      }
      set clear 1
      if {[dict exists $taken $ny]} {
        dict for {other span} [dict get $taken $ny] {
          if {$other ne $name && $nx < [lindex $span 1] && $nx + $width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
      }
      if {!$clear} {
        continue
      }
      $inst setOrient $row_orient
      $inst setLocation $nx $ny
      if {![pin_near_strap $inst $straps $margin]} {
        set done 1
        break
      }
    }
    if {$done} {
      $inst setPlacementStatus FIRM
      dict unset taken $old_y $name
      set box [$inst getBBox]
      dict set taken [$box yMin] $name [list [$box xMin] [$box xMax]]
      incr moved
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      utl::warn FLW 915 "Tree cell $name at [format {%.2f %.2f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]\
        found no spot clear of the straps."
      incr stuck
    }
  }
  # every tree cell stays where it is while the other cells are legalised around the moved ones, and
  # afterwards: on run r21 a tree cell left PLACED here was moved under a strap by a later legalisation (a
  # leaf's delay buffer, its input at 439.5 um under the VDD strap, a Metal4 short in the tree's first route)
  dict for {name inst} $cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  set near 0
  dict for {name inst} $cells {
    incr near [pin_near_strap $inst $straps $margin]
  }
  utl::info FLW 956 "Tree cells off the Metal4 straps: $moved of [dict size $cells] moved,\
    $stuck found no spot, $near still within $margin_um um of a strap."
  return $near
}

# guides of the given nets, as a dict by net name, and the nets stripped of them
proc take_guides {nets} {
  set saved [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if {[llength $guides] > 0} {
      dict set saved [$net getName] $guides
      $net clearGuides
    }
  }
  return $saved
}

# the nets of the block that are not in nets and carry no supply
proc other_nets {nets} {
  set names [dict create]
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend others $net
    }
  }
  return $others
}

proc give_guides {saved} {
  set block [ord::get_db_block]
  dict for {name guides} $saved {
    set net [$block findNet $name]
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
  }
}

# guides kept aside, written to a file and read back in another session: a line per guide with the net,
# layer, via layer (or -), box and congestion flag
proc write_guides_file {saved path} {
  set out [open $path w]
  dict for {name guides} $saved {
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      puts $out [list $name [$layer getName] [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $congested]
    }
  }
  close $out
}

# the held nets' wire ids, a line each with the net's name and the id
proc write_wires_file {wires path} {
  set out [open $path w]
  dict for {name id} $wires {
    puts $out [list $name $id]
  }
  close $out
}

proc read_wires_file {path} {
  set wires [dict create]
  set in [open $path r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
      utl::error FLW 919 "Wire file $path: line not understood: $line"
    }
    dict set wires {*}$line
  }
  close $in
  return $wires
}

proc read_guides_file {path} {
  set tech [ord::get_db_tech]
  set saved [dict create]
  set in [open $path r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 8} {
      utl::error FLW 916 "Guide file $path: line not understood: $line"
    }
    lassign $line name layer via_layer x0 y0 x1 y1 congested
    set via_layer [expr {$via_layer eq "-" ? "NULL" : [$tech findLayer $via_layer]}]
    dict lappend saved $name [list [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  }
  close $in
  return $saved
}

# The pin access that the detailed router stores in the database (access points by master pin, and each
# instance's index into them) is cleared, so that the next detailed route computes it afresh for every
# instance. The flow's detailed route of a database written by the first route of the tree, with its nets
# held, crashed after routing while it wrote the access points back (dbITerm::setAccessPoint, signal 11).
proc clear_pin_access {} {
  set block [ord::get_db_block]
  set masters [dict create]
  set highest -1
  foreach inst [$block getInsts] {
    set highest [expr {max($highest, [$inst getPinAccessIdx])}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index <= $highest} {incr index} {
          $mpin clearPinAccess $index
        }
        incr pins
      }
    }
  }
  # the master pins' access points went with their pin access; those that the block still lists (its ports')
  # go too
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  utl::info FLW 918 "Pin access cleared: [dict size $masters] masters, $pins master pins, highest index $highest,\
    $points block access points."
}

# net names in a detailed router report, as the database spells them (brackets escaped): unescaped, as up to
# run r21, a name with brackets found no net, so that its net was held in the tree's first route and not
# rerouted by the closure ECO
proc report_net_names {path} {
  set names [dict create]
  if {![file exists $path]} {
    return $names
  }
  set report [open $path r]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
    }
  }
  close $report
  return $names
}

# A held net keeps its routing as special wiring, which the detailed router reads as fixed shapes and
# leaves alone. Its own wire is detached from it meanwhile, since the router's write-back destroyed the wire
# of every held net (run r15's trial); the wire stays in the database, found again by its id. Its guides are
# kept aside too, since the global router's reading of the database's guides crashed on a special net that
# had them (mergeSegments, signal 11). Returns the held nets, their guides and their wires' ids by name.
proc hold_routes {nets} {
  set held {}
  set wires [dict create]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        } else {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
            STRIPE [expr {$dx >= $dy ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
        }
      }
    }
    # the router's patches (RECT in the wire's encoding, min-area pieces on the via stacks) are not path
    # shapes: left out, the other nets were routed over them, with 198 Metal2 spacing errors and 85 shorts
    # at the tree's via stacks on run r15
    add_patches $swire $wire
    dict set wires [$net getName] [$wire getId]
    $wire detach
    $net setSpecial
    lappend held $net
  }
  return [list $held [take_guides $held] $wires]
}

# each patch of a wire as a special box. The decoder's patch call takes output arguments that neither Tcl nor
# Python can pass, so the encoding is read directly: a patch is a path (opcode 0, its layer's id), the
# point's x and y (opcodes 4 and 5), then the patch (opcode 14) and its three operands (opcode 11), which
# are offsets from the point. Any other arrangement stops the flow.
proc add_patches {swire wire} {
  set tech [ord::get_db_tech]
  set count 0
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) != 14} {
      continue
    }
    set ops [lmap j [list [expr {$i - 3}] [expr {$i - 2}] [expr {$i - 1}] [expr {$i + 1}] [expr {$i + 2}] \
               [expr {$i + 3}]] {expr {$j >= 0 && $j < $length ? [$wire getOpcode $j] & 0x1f : -1}}]
    if {$ops ne "0 4 5 11 11 11"} {
      utl::error FLW 957 "A patch of [[$wire getNet] getName] is encoded as $ops around it, not understood."
    }
    set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData [expr {$i - 3}]]]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      utl::error FLW 958 "A patch of [[$wire getNet] getName] is on no routing layer."
    }
    set x [$wire getData [expr {$i - 2}]]
    set y [$wire getData [expr {$i - 1}]]
    set x0 [expr {$x + [$wire getData $i]}]
    set y0 [expr {$y + [$wire getData [expr {$i + 1}]]}]
    set x1 [expr {$x + [$wire getData [expr {$i + 2}]]}]
    set y1 [expr {$y + [$wire getData [expr {$i + 3}]]}]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE \
      [expr {$x1 - $x0 >= $y1 - $y0 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
    incr count
  }
  return $count
}

# the held nets get their own wires and guides back; fails if a wire is not found
proc release_routes {hold} {
  lassign $hold held guides wires
  set block [ord::get_db_block]
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set name [$net getName]
    set wire [expr {[dict exists $wires $name] ? [odb::dbWire_getWire $block [dict get $wires $name]] : "NULL"}]
    if {$wire eq "NULL" || [$wire getNet] ne "NULL"} {
      utl::error FLW 912 "The wire of held clock net $name is not in the database."
    }
    $wire attach $net
  }
  give_guides $guides
}

