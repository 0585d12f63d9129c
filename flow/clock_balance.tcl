# branch balancing after the tree builder
# each tap feeds a tree of registers and one of clock gates, built apart and to different depths, and a
# tap with few registers comes out early, as do wide gates near the core's ends; such a branch gets
# buffers at its root until its registers' mean arrival at the slow corner nears the median of all
# registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set balance_master sg13g2_buf_8
set balance_window 0.08
set balance_scene slow

# the buffer or gate right below a tap or a branch buffer on the way to a register clock pin
proc tap_child {pin} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set net [$iterm getNet]
  set child [$iterm getInst]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[string match clk_trunk_3_* [$net getName]] || ([string match clk_branch_* [$net getName]] && ![string match clk_branch_node_* [$net getName]])} {
      return $child
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set child [$driver getInst]
    set input [expr {[string match sg13g2_*lgcp* [[$child getMaster] getName]] ? "CLK" : "A"}]
    set net [[$child findITerm $input] getNet]
  }
  return "NULL"
}

# register clock pins by branch, and the median arrival of all of them
set branches {}
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
  if {[[[[sta::sta_to_db_pin [get_pins $pin]] getInst] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [dict get $corners $balance_scene]
  set child [tap_child $pin]
  if {$child ne "NULL"} {
    dict lappend branches [$child getName] $pin
  }
}
set target [expr {[lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]] * 1e9}]

proc branch_mean {pins scene} {
  set latencies [dict get [::clock_arrival::latencies {}] clk]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get $latencies $pin $scene]}]
  }
  return [expr {$total / [llength $pins] * 1e9}]
}

set added 0
dict for {name pins} $branches {
  set mean [branch_mean $pins $balance_scene]
  set stage 0
  while {$mean < $target - $balance_window && $stage < 8} {
    set inst [[ord::get_db_block] findInst $name]
    set location [$inst getLocation]
    set input [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    insert_buffer -buffer_cell $balance_master -load_pins [get_pins $name/$input] \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name clkbuf_balance_$added -net_name clk_balance_$added
    incr added
    incr stage
    estimate_parasitics -placement
    set mean [branch_mean $pins $balance_scene]
  }
  utl::info FLW 906 [format "Branch %s mean %.3f ns after %d stages, median %.3f ns." $name $mean $stage $target]
}
utl::info FLW 907 "Clock branches balanced with $added buffers."

# late branches
# The leaf balancing below pads every leaf to within its window of the latest, so one late branch costs a
# delay stage on most leaves. On the placement of run r26 the accumulator's eight final gates and the gate
# tree of tap 4 came 0.17 to 0.21 ns after the median, against at most 0.12 on release 1.3, and the
# balancing padded 1,189 of 1,723 leaves (292 of 1,768 on 1.3). Each branch whose registers arrive more
# than late_window after the median has the builder's cells above its leaves taken one size up, in up to
# two rounds: those are cells of a gate's tree, which runs at the gate's duty, or few.
set late_window 0.10
set late_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# the builder's cells above the leaves in the tree below inst (a branch's top cell or wide gate)
proc upper_cells {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$cell findITerm [expr {[string match sg13g2_*lgcp* [[$cell getMaster] getName]] ? "GCLK" : "X"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set below {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match clkbuf* [$load getName]] || [string match sg13g2_*lgcp* [[$load getMaster] getName]]} {
        lappend below $load
      }
    }
    if {[llength $below] > 0 && [string match clkbuf* [$cell getName]] && ![$cell isDoNotTouch]} {
      lappend found $cell
    }
    set queue [concat $queue $below]
  }
  return $found
}

set late_sized 0
dict for {name pins} $branches {
  set mean [branch_mean $pins $balance_scene]
  for {set round 0} {$round < 2 && $mean > $target + $late_window} {incr round} {
    set changed 0
    foreach cell [upper_cells [[ord::get_db_block] findInst $name]] {
      set step [lsearch -exact $late_ladder [[$cell getMaster] getName]]
      if {$step >= 0 && $step < [llength $late_ladder] - 1} {
        replace_cell [$cell getName] [lindex $late_ladder [expr {$step + 1}]]
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    incr late_sized $changed
    estimate_parasitics -placement
    set mean [branch_mean $pins $balance_scene]
    utl::info FLW 1025 [format "Late branch %s: %d cells one size up, mean %.3f ns, median %.3f ns." $name $changed $mean $target]
  }
}
utl::info FLW 1026 "Late branches: $late_sized cells taken one size up."

# leaf balancing
# with buffers sized to their loads a level of the builder's trees costs about 0.2 ns at the slow corner,
# and the builder puts sibling leaves up to a level apart, so that one tree's registers spread by up to
# 0.3 ns (trial ct3 of run r21). The registers of each clock net whose mean arrival at the slow corner lies
# more than leaf_window ahead of the latest net's get a delay stage, in rounds, until none is left so
# early; a stage adds 0.1 to 0.2 ns, less than the window, so that no net overtakes. A leaf buffer that
# drives registers alone gets the stage in front of it (leaf_master); a cell that also drives buffers gets
# it between itself and its registers (delay_master, as strong as a leaf), since a stage in front of it
# would delay its whole subtree.
set leaf_master $::env(KNOLL_LEAF_DELAY)
set delay_master $::env(CTS_SINK_BUF)
set leaf_window $::env(KNOLL_LEAF_WINDOW)
# An early leaf buffer that drives registers alone and is larger than the leaves' master (CTS_SINK_BUF)
# is taken down one size instead of getting a delay stage, as long as its transition stays within the
# tree's target (KNOLL_CLOCK_SLEW); one taken past it goes back and gets the stage in a later round. The
# builder gives the trees below the clock gates sg13g2_buf_8 leaves (1,324 of 1,344 on release 1.3) for
# four to seven registers: taken down before the balancing (run r25), they made the gated registers the
# latest, and the balancing padded 1,405 of 1,723 leaves against 292 of 1,768.
set leaf_ladder {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_floor [lsearch -exact $leaf_ladder $delay_master]
set leaf_kept {}
set leaf_down 0

# register clock pins by the tree buffer that drives them, with the mean arrival at the slow corner
proc leaf_groups {scene} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set driver "NULL"
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] [list $pin [dict get $corners $scene]]
  }
  return $groups
}

proc group_mean {members} {
  set total 0.0
  foreach member $members {
    set total [expr {$total + [lindex $member 1]}]
  }
  return [expr {$total / [llength $members] * 1e9}]
}

set leaf_added 0
for {set round 0} {$round < 6} {incr round} {
  set groups [leaf_groups $balance_scene]
  set means {}
  dict for {name members} $groups {
    dict set means $name [group_mean $members]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {name mean} $means {
    if {$mean < $latest - $leaf_window} {
      lappend early $name
    }
  }
  utl::info FLW 928 [format "Leaf round %d: %d of %d clock nets' registers more than %.2f ns ahead of the latest at %.3f ns." \
    $round [llength $early] [dict size $means] $leaf_window $latest]
  if {[llength $early] == 0} {
    break
  }
  set taken_down [dict create]
  foreach name $early {
    set inst [[ord::get_db_block] findInst $name]
    set location [$inst getLocation]
    set registers [llength [dict get $groups $name]]
    set loads 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    set step [lsearch -exact $leaf_ladder [[$inst getMaster] getName]]
    if {$loads == $registers && $step > $leaf_floor && $name ni $leaf_kept} {
      dict set taken_down $name [[$inst getMaster] getName]
      continue
    }
    if {$loads == $registers} {
      set master $leaf_master
      set pins [get_pins $name/A]
    } else {
      set master $delay_master
      set pins {}
      foreach member [dict get $groups $name] {
        lappend pins [lindex $member 0]
      }
    }
    insert_buffer -buffer_cell $master -load_pins $pins \
      -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
      -buffer_name clkbuf_leaf_delay_$leaf_added -net_name clk_leaf_delay_$leaf_added
    incr leaf_added
  }
  estimate_parasitics -placement
  # the sizes change after the stages are in, since the estimator refuses a stage inserted after a change
  # of size in the same state of its parasitics (EST-0104, trial 3 of run r26)
  dict for {name master} $taken_down {
    replace_cell $name [lindex $leaf_ladder [expr {[lsearch -exact $leaf_ladder $master] - 1}]]
  }
  if {[dict size $taken_down] > 0} {
    estimate_parasitics -placement
  }
  set restored 0
  dict for {name master} $taken_down {
    set net [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
    if {[net_worst_slew $net] > $::env(KNOLL_CLOCK_SLEW)} {
      replace_cell $name $master
      lappend leaf_kept $name
      incr restored
    } else {
      incr leaf_down
    }
  }
  if {$restored > 0} {
    estimate_parasitics -placement
  }
}
utl::info FLW 929 "Clock leaves balanced with $leaf_added buffers and $leaf_down leaf buffers taken down one size."
