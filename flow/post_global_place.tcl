# hooks are sourced inside a proc, so what the procs below share is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set block $::block
set dbu $::dbu

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  set seen 0
  while {$net ne "NULL" && $seen < 64} {
    incr seen
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the net that a port's loads hang on, past the port buffer if there is one
proc port_load_net {name} {
  set net [[$::block findBTerm $name] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc new_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flip-flops by clock
set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 930 "Scan flip-flop [$inst getName] is clocked from '$port', outside both chains' clocks."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}

# chains by location
# each domain is cut into vertical slices of equal count and every slice is walked row band by row band,
# turning at the ends, so a chain stays local
proc order_chain {flops} {
  set band [expr {round(30 * $::dbu)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set slice [expr {int(ceil([llength $clk_flops] / 8.0))}]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [order_chain [lrange $clk_flops [expr {$chain * $slice}] [expr {($chain + 1) * $slice - 1}]]]
}
lappend chains [order_chain [dict get $domains cfg_clk]]

# no chain ends on the first stage of a synchronizer, since scan_out would then sample a metastable value
set ordered {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [string match *stage1* [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    utl::error FLW 931 "A scan chain holds only synchronizer first stages."
  }
  lappend ordered [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
}

# stitching
set enable [port_load_net scan_en]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $ordered {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [$scan_out getFirstPinLocation] found pin_x pin_y

  set in_buffer [new_buffer scan_in_buf_$index $pin_x [expr {$pin_y + 4 * $dbu}]]
  [$in_buffer findITerm A] connect $scan_in
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm X] connect $previous

  foreach inst $chain {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # the RTL ties scan_out low, and the tie gives way to a buffer from the last flip-flop
  set port_net [$scan_out getNet]
  set tie [net_driver $port_net]
  set sink $scan_out
  while {$tie ne "NULL" && [string match sg13g2_buf_* [[[$tie getInst] getMaster] getName]]} {
    set sink [[$tie getInst] findITerm A]
    set port_net [$sink getNet]
    set tie [net_driver $port_net]
  }
  if {$tie eq "NULL" || ![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
    utl::error FLW 932 "scan_out\[$index\] is not tied off as expected."
  }
  lassign [[lindex $chain end] getLocation] last_x last_y
  set out_buffer [new_buffer scan_out_buf_$index $last_x $last_y]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block scan_out_net_$index]
  $sink disconnect
  $sink connect $out_net
  [$out_buffer findITerm X] connect $out_net
  if {[llength [$port_net getITerms]] == 1 && [llength [$port_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $port_net
  }

  set clock [expr {$index < 8 ? "clk" : "cfg_clk"}]
  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  incr index
}
close $report

global_connect
estimate_parasitics -placement
set lengths [lmap chain $ordered {llength $chain}]
utl::info FLW 933 "Scan chains stitched by location: lengths $lengths."

# spare cells, after the stitching so that they stay out of the chains
source $::env(KNOLL_FLOW)/spares.tcl
