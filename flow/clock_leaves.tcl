# leaf clusters split by a macro's sides, and tree cells sized to the tree's slew target (sourced by
# flow/post_cts.tcl, ahead of the balancing)
# The tree builder clusters registers by distance alone, so that a leaf cluster can take registers on both
# sides of the backpointer macro, which sits inside the band: on r15 to r18 the leaf net
# clknet_5_26_0_clk_trunk_3_0 ran from its buffer south of the macro to its five registers north of it, on
# TopMetal1 across the macro, and its landing on Metal5 fell on a reserved track. Here each leaf net whose
# pins lie on two opposite sides of a macro (within the macro's span) is split: the registers on a side
# that the buffer is not on get a buffer of their own, of the same master, fed from the same input net and
# placed at their centroid; where no register is left on the buffer's side, the buffer moves to them
# instead. The later legalisation places the buffers.

# the side of a point against a box: N, S, E or W within the box's span, else ""
proc macro_side {x y box} {
  if {$x >= [$box xMin] && $x <= [$box xMax]} {
    if {$y >= [$box yMax]} {
      return N
    } elseif {$y <= [$box yMin]} {
      return S
    }
  }
  if {$y >= [$box yMin] && $y <= [$box yMax]} {
    if {$x >= [$box xMax]} {
      return E
    } elseif {$x <= [$box xMin]} {
      return W
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the mean of a list of {x y} points, in database units
proc centroid {points} {
  set total_x 0
  set total_y 0
  foreach point $points {
    incr total_x [lindex $point 0]
    incr total_y [lindex $point 1]
  }
  return [list [expr {$total_x / [llength $points]}] [expr {$total_y / [llength $points]}]]
}

proc split_leaves {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set split 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # a leaf net: driven by a tree buffer, with register loads only
    set driver "NULL"
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^sg13g2_(s?dfr|dl[hl])} [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "NULL" || [llength $sinks] == 0 ||
        ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach macro $macros {
      set box [$macro getBBox]
      set groups {}
      foreach iterm $sinks {
        lassign [pin_centre $iterm] x y
        dict lappend groups [macro_side $x $y $box] $iterm
      }
      set sides [lsearch -all -inline -not -exact [dict keys $groups] ""]
      if {!(("N" in $sides && "S" in $sides) || ("E" in $sides && "W" in $sides))} {
        # the buffer alone on the far side of all its registers
        lassign [pin_centre $driver] x y
        set own [macro_side $x $y $box]
        set opposite [dict create N S S N E W W E]
        if {$own eq "" || [llength $sides] != 1 || [lindex $sides 0] ne [dict get $opposite $own]} {
          continue
        }
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      set centres {}
      dict for {side members} $groups {
        dict set centres $side [centroid [lmap iterm $members {pin_centre $iterm}]]
      }
      lassign [pin_centre $driver] x y
      set own [macro_side $x $y $box]
      if {$own eq "" || ![dict exists $groups $own]} {
        # no register on the buffer's side: the buffer goes to its largest group
        set own ""
        dict for {side members} $groups {
          if {$side ne "" && ($own eq "" || [llength $members] > [llength [dict get $groups $own]])} {
            set own $side
          }
        }
        lassign [dict get $centres $own] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        utl::info FLW 922 "Leaf buffer [$buffer getName] moved to its [llength [dict get $groups $own]] registers on the $own side of [$macro getName]."
        incr moved
      }
      dict for {side members} $groups {
        if {$side eq $own || $side eq ""} {
          continue
        }
        lassign [dict get $centres $side] x y
        set new [odb::dbInst_create $block [$buffer getMaster] clkbuf_split_$split]
        set new_net [odb::dbNet_create $block clk_split_$split]
        $new_net setSigType CLOCK
        [$new findITerm A] connect $input
        [$new findITerm X] connect $new_net
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $new_net
        }
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        utl::info FLW 923 "Leaf net [$net getName] split at [$macro getName]: [llength $members] registers on the $side side to [$new getName]."
        incr split
      }
      break
    }
  }
  global_connect
  utl::info FLW 924 "Leaf clusters across a macro: $split split, $moved buffers moved."
}

# The builder sizes its cells by its own characterisation, which can leave a cell on a long leaf wire under
# its target: a leaf of seven registers spread over 280 by 230 um took 90 fF of wire on an sg13g2_buf_4 in
# trial ct3 of run r20, 0.126 ns of transition at typical. Each tree cell whose output net's worst
# transition at the slow corner exceeds the target takes the next larger buffer, in rounds. The trunk's
# cells, which keep their sizes, are left out.
# the worst transition over a database net's pins, at the corner loaded
proc net_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc size_tree_cells {target} {
  set ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set_propagated_clock [all_clocks]
  set resized 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changes {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      set step [lsearch -exact $ladder $master]
      if {![string match clkbuf* [$inst getName]] || $step < 0 || $step == [llength $ladder] - 1 ||
          [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[net_worst_slew $net] > $target} {
        lappend changes [$inst getName] [lindex $ladder [expr {$step + 1}]]
      }
    }
    if {[llength $changes] == 0} {
      break
    }
    foreach {name master} $changes {
      replace_cell $name $master
      incr resized
    }
  }
  estimate_parasitics -placement
  utl::info FLW 925 [format "Tree cells sized to %.3f ns of transition at the slow corner: %d resized." $target $resized]
}

# The builder places a repeater on a level's wire only every CTS_BUF_DISTANCE, so that levels whose
# segments are shorter merge into one net: at 200 um the tree of the core's west tap became one net driving
# 33 leaf buffers and repeaters (trial T6 of run r21), against the kit's fanout limit of eight. Each clock
# net that drives more than eight tree cells gets its loads split, by halving the longer side of their
# bounding box until every group has eight at most, each group behind a new buffer of its own at its
# centroid, fed from the net. The leaf balancing after it takes up the level this adds.
proc fanout_groups {members} {
  if {[llength $members] <= 8} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]]] [fanout_groups [lrange $sorted $half end]]]
}

proc split_wide_nets {master} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set members {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [pin_centre $iterm] x y
        lappend members [list $iterm $x $y]
      }
    }
    if {[llength $members] <= 8 || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set groups [fanout_groups $members]
    foreach group $groups {
      set new [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_fanout_$added]
      set new_net [odb::dbNet_create $block clk_fanout_$added]
      $new_net setSigType CLOCK
      [$new findITerm A] connect $net
      [$new findITerm X] connect $new_net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      $new setLocation {*}[centroid [lmap member $group {lrange $member 1 2}]]
      $new setPlacementStatus PLACED
      incr added
    }
    utl::info FLW 926 "Clock net [$net getName] drove [llength $members] cells: split into [llength $groups] groups."
  }
  global_connect
  utl::info FLW 927 "Clock nets over the fanout limit split with $added buffers."
}

# The builder clusters registers for its leaves in groups of up to CTS_CLUSTER_SIZE and at most its
# clustering diameter across, 50 um by default, so that where registers lie sparse (the DP's lanes, the
# height unit) it left 73 free-running leaves of release 1.3 with one to three registers. A diameter of
# 100 um applies to every tree at once and left the leaf balancing far more to pad (run r26). Here each
# free-running leaf with fewer than four registers hands them to the nearest leaf of the same parent net
# that then has CTS_CLUSTER_SIZE registers at most, all within span_um of each other in x and in y, and its
# buffer goes. Leaves of one parent arrive alike, so the merge moves no register far in time.
proc leaf_registers {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  set registers {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(s?dfr|dl[hl])} $name]} {
      lappend registers $iterm
    } elseif {$name ne "sg13g2_antennanp"} {
      return {}
    }
  }
  return $registers
}

# whether a tree cell lies below a clock gate, traced up through buffers
proc below_gate {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver "NULL"
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

proc merge_small_leaves {size span_um} {
  set block [ord::get_db_block]
  set span [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  # leaves by parent net: {inst registers}
  set parents [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set registers [leaf_registers $inst]
    set input [$inst findITerm A]
    if {[llength $registers] == 0 || $input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    dict lappend parents [[$input getNet] getName] $inst
  }
  set merged 0
  set moved 0
  dict for {parent insts} $parents {
    if {[llength $insts] < 2 || [below_gate [lindex $insts 0]]} {
      continue
    }
    set gone {}
    foreach small $insts {
      set registers [leaf_registers $small]
      if {[llength $registers] >= 4 || $small in $gone} {
        continue
      }
      set best "NULL"
      set best_distance 0
      lassign [centroid [lmap iterm $registers {pin_centre $iterm}]] x y
      foreach other $insts {
        if {$other eq $small || $other in $gone} {
          continue
        }
        set others [leaf_registers $other]
        if {[llength $others] + [llength $registers] > $size} {
          continue
        }
        set xs {}
        set ys {}
        foreach iterm [concat $registers $others] {
          lassign [pin_centre $iterm] px py
          lappend xs $px
          lappend ys $py
        }
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span ||
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
          continue
        }
        lassign [centroid [lmap iterm $others {pin_centre $iterm}]] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        continue
      }
      set target [[$best findITerm X] getNet]
      set old_net [[$small findITerm X] getNet]
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $target
      }
      # antenna diodes on the old net, if any, go with it
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $small
      odb::dbNet_destroy $old_net
      lappend gone $small
      incr merged
      incr moved [llength $registers]
    }
  }
  utl::info FLW 939 "Free-running leaves with fewer than four registers merged into a sibling: $merged, with $moved registers."
}

merge_small_leaves $::env(CTS_CLUSTER_SIZE) $::env(KNOLL_LEAF_MERGE_SPAN)
split_leaves
split_wide_nets $::env(CTS_TREE_BUF)
size_tree_cells $::env(KNOLL_CLOCK_SLEW)
