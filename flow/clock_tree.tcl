# hooks are sourced inside a proc, so what the procs below share is global
set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# masters by load (flow/config.mk; loads as extracted on release 1.1, run r20): the trunk nodes drive 140
# to 340 fF of trunk wire and pins and keep sg13g2_buf_16; the root drives 78 fF up to the centre node, a
# tap 62 fF to the roots of its builder trees, and a branch node 150 fF to up to eight branch buffers
set root_master [[ord::get_db] findMaster $::env(KNOLL_ROOT_MASTER)]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster $::env(KNOLL_TAP_MASTER)]
set node_master [[ord::get_db] findMaster $::env(KNOLL_NODE_MASTER)]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]

# trunk geometry
# a binary tree along the band: the centre node feeds two nodes at a quarter and three quarters of the
# core's width, and so on down to eight taps, so that every tap sees the same wire and buffer count
set tap_levels 3
set tap_count [expr {1 << $tap_levels}]
set core_x [$core xMin]
set core_width [$core dx]

# the band between the two macro rows, found from the ring macros
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box getDY] > 150 * $dbu && $centre_y < [$core yCenter]} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$box getDY] > 150 * $dbu} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# the trunk runs above the backpointer macro, which sits in the band's middle at its west end
set trunk_y [expr {$band_low + 0.62 * ($band_high - $band_low)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box getDY] < 150 * $dbu} {
    set trunk_y [expr {max($trunk_y, [$box yMax] + 30 * $dbu)}]
  }
}
set ::row_height [expr {round(3.78 * $dbu)}]
set ::site_width [expr {round(0.48 * $dbu)}]
set row_height $::row_height

proc snap {value step} {
  return [expr {int(round(double($value) / $step)) * $step}]
}

# trunk and branch buffers stay where they are put, since the legalizer would otherwise push them up to
# 180 um off the trunk, and across the backpointer macro; a buffer that would overlap one already put
# takes the nearest free place in its row or the rows beside it
# buffers are named clkbuf_*, apart from their nets, since a SPEF name map holds instances and nets alike
set ::fixed_boxes {}
proc place_buffer {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [snap [expr {$x - $width / 2}] $::site_width]
  set y [snap $y $::row_height]
  set found 0
  foreach row_step {0 1 -1 2 -2} {
    foreach column_step {0 1 -1 2 -2 3 -3} {
      set left [expr {$x + $column_step * $width}]
      set bottom [expr {$y + $row_step * $::row_height}]
      set free 1
      foreach box $::fixed_boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $left + $width > $box_left && $bottom < $box_top && $bottom + $height > $box_bottom} {
          set free 0
          break
        }
      }
      if {$free} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  foreach row [$::block getRows] {
    if {[lindex [$row getOrigin] 1] == $bottom} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::fixed_boxes [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# sinks of the clock pin
set clk_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# root beside the pin, driving up through the south gap to the centre node
set root [place_buffer clkbuf_trunk_root $root_master $port_x [expr {[$core yMin] + $row_height}]]
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clk_net
set feed [clock_net clk_trunk_root]
[$root findITerm X] connect $feed
set trunk_insts [list $root]

# trunk nodes, level by level, down to the nodes above the taps
set level_nets [list $feed]
set trunk_levels {}
for {set level 0} {$level < $tap_levels} {incr level} {
  set count [expr {1 << $level}]
  set next {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$core_x + (2 * $index + 1) * $core_width / (2 * $count)}]
    set inst [place_buffer clkbuf_trunk_${level}_$index $trunk_master $x $trunk_y]
    [$inst findITerm A] connect [lindex $level_nets [expr {$index / 2}]]
    set net [clock_net clk_trunk_${level}_$index]
    [$inst findITerm X] connect $net
    lappend trunk_insts $inst
    lappend next $net
  }
  set level_nets $next
  lappend trunk_levels $next
}
set feed_nets $level_nets

# every register and small clock gate hangs on the tap of its eighth of the core
# a gate of a whole memory word (64 registers strung along a macro's edge) gets a deep tree of its own,
# so it is fed early, from the node above its tap, as the memories are
set wide_gate 32
set tap_width [expr {double($core_width) / $tap_count}]
set branch_sinks {}
set tap_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend branch_sinks $iterm
    continue
  }
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] &&
      [llength [[[$inst findITerm GCLK] getNet] getITerms]] > $wide_gate} {
    lappend branch_sinks $iterm
    continue
  }
  set box [$inst getBBox]
  set tap [expr {int((([$box xMin] + [$box xMax]) / 2 - $core_x) / $tap_width)}]
  dict lappend tap_sinks [expr {min(max($tap, 0), $tap_count - 1)}] $iterm
}

# a tap for each eighth that holds registers
set tap_nets {}
foreach tap [lsort -integer [dict keys $tap_sinks]] {
  set x [expr {$core_x + (2 * $tap + 1) * $core_width / (2 * $tap_count)}]
  set inst [place_buffer clkbuf_trunk_${tap_levels}_$tap $tap_master $x $trunk_y]
  [$inst findITerm A] connect [lindex $feed_nets [expr {$tap / 2}]]
  set net [clock_net clk_trunk_${tap_levels}_$tap]
  [$inst findITerm X] connect $net
  foreach iterm [dict get $tap_sinks $tap] {
    $iterm connect $net
  }
  lappend trunk_insts $inst
  lappend tap_nets $net
}

# each memory clock pin and wide gate has a buffer of its own in front of it, fed through a branch node,
# which feeds at most eight of them, the fanout limit. A memory's node hangs on the trunk node above its
# tap, so that the memories see the clock one leaf tree earlier than their registers. A wide gate's hangs
# one trunk level higher still, since its registers' tree is the deepest of the block and came out up to
# 0.3 ns after the median from the node above the tap, which the leaf balancing then paid for with a delay
# stage on hundreds of leaves; an early branch costs a stage or two at the gate instead
set branches {}
set branch_feeds {}
foreach iterm $branch_sinks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  # a macro inside the band gets its buffer on the trunk's side, and its leaf net goes round the macro
  if {![[$inst getMaster] isBlock]} {
    set y $pin_y
  } elseif {[$macro_box yMax] < $trunk_y && [$macro_box yMax] > $band_low + 150 * $dbu} {
    set y [expr {[$macro_box yMax] + 22 * $dbu}]
  } elseif {$pin_y > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set y [expr {[$macro_box yMax] + 22 * $dbu}]
  } else {
    set y [expr {[$macro_box yMin] - 22 * $dbu - $row_height}]
  }
  set tap [expr {min(max(int(($x - $core_x) / $tap_width), 0), $tap_count - 1)}]
  if {[[$inst getMaster] isBlock]} {
    set node [expr {$tap / 2}]
    dict set branch_feeds $node [lindex $feed_nets $node]
  } else {
    set node gate_[expr {$tap / 4}]
    dict set branch_feeds $node [lindex $trunk_levels end-1 [expr {$tap / 4}]]
  }
  dict lappend branches $node [list $x $y $iterm]
}
dict for {node members} $branches {
  set feed_net [dict get $branch_feeds $node]
  set members [lsort -integer -index 0 $members]
  set groups [expr {([llength $members] + 7) / 8}]
  for {set group 0} {$group < $groups} {incr group} {
    set chunk [lrange $members [expr {$group * 8}] [expr {$group * 8 + 7}]]
    set total 0
    foreach member $chunk {
      incr total [lindex $member 0]
    }
    set hub [place_buffer clkbuf_branch_node_${node}_$group $node_master [expr {$total / [llength $chunk]}] $trunk_y]
    [$hub findITerm A] connect $feed_net
    set hub_net [clock_net clk_branch_node_${node}_$group]
    [$hub findITerm X] connect $hub_net
    lappend trunk_insts $hub
    foreach member $chunk {
      lassign $member x y iterm
      set name [string map {\\ "" [ "" ] "" . _} [[$iterm getInst] getName]]
      set buffer [place_buffer clkbuf_branch_$name $branch_master $x $y]
      [$buffer findITerm A] connect $hub_net
      set net [clock_net clk_branch_$name]
      [$buffer findITerm X] connect $net
      $iterm connect $net
      lappend trunk_insts $buffer
    }
  }
}
global_connect

# the tree builder grows the leaves below each tap and below each clock gate
set leaf_roots {}
foreach net $tap_nets {
  lappend leaf_roots [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend leaf_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_roots [[[$block findBTerm cfg_clk] getNet] getName]
# the trunk's buffers keep their sizes; its nets stay open to the balancing buffers and antenna diodes
foreach inst $trunk_insts {
  set_dont_touch [$inst getName]
}
# the builder's buffers are sized to their loads (flow/config.mk): with no list it takes sg13g2_buf_16 for
# every cell, a leaf of eight clock pins too
set ::env(CTS_ARGS) [list -clk_nets [join $leaf_roots " "] -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -tree_buf $::env(CTS_TREE_BUF) \
  -sink_clustering_buffer $::env(CTS_SINK_BUF)]
if {!$::env(CTS_DUMMY_LOADS)} {
  lappend ::env(CTS_ARGS) -dont_use_dummy_load
}
utl::info FLW 905 "Clock trunk of [llength $trunk_insts] buffers, [llength $tap_nets] taps at y [expr {$trunk_y / $dbu}], [llength $leaf_roots] leaf roots."
