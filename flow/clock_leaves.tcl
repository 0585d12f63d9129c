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
        set total_x 0
        set total_y 0
        foreach iterm $members {
          lassign [pin_centre $iterm] x y
          incr total_x $x
          incr total_y $y
        }
        dict set centres $side [list [expr {$total_x / [llength $members]}] [expr {$total_y / [llength $members]}]]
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
      set worst 0.0
      foreach pin [get_pins -of_objects [sta::find_net [$net getName]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst > $target} {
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
      set total_x 0
      set total_y 0
      foreach member $group {
        incr total_x [lindex $member 1]
        incr total_y [lindex $member 2]
      }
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
      $new setLocation [expr {$total_x / [llength $group]}] [expr {$total_y / [llength $group]}]
      $new setPlacementStatus PLACED
      incr added
    }
    utl::info FLW 926 "Clock net [$net getName] drove [llength $members] cells: split into [llength $groups] groups."
  }
  global_connect
  utl::info FLW 927 "Clock nets over the fanout limit split with $added buffers."
}

split_leaves
split_wide_nets $::env(CTS_TREE_BUF)
size_tree_cells $::env(KNOLL_CLOCK_SLEW)
