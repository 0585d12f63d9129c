# metal-only ECO on the released database: spare cells connected as the patch ECO_PATCH says, and the changed
# nets routed alone while every other net is held as special wiring (flow/clock_routes.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_1_fill.sdc
source $::env(KNOLL_FLOW)/eco_lib.tcl
source $::env(KNOLL_FLOW)/clock_routes.tcl
source $::env(KNOLL_FLOW)/kit/reserve_metal5.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set patch_path $::env(ECO_PATCH)
set before [placement_now]

# a name as the patch gives it, or with its brackets escaped as the database keeps them
proc find_named {kind name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# a net's pins and ports by name
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# A pin goes from its net to another, or to none; each net's pins are kept as they were before its first change.
# The spares and their tie nets are dont_touch, which makes odb refuse the change (ODB-0370, ODB-0372), so the
# flag is lifted for the move and set again.
set touched [dict create]
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set lifted {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object eq "NULL"} {
      continue
    }
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
    if {$object ne [$iterm getInst] && ![dict exists $::touched [$object getName]]} {
      dict set ::touched [$object getName] [net_pins $object]
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}

# each wire as its opcodes and data
proc wire_prints {nets} {
  set prints [dict create]
  foreach net $nets {
    set wire [$net getWire]
    set codes {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend codes [$wire getOpcode $i] [$wire getData $i]
    }
    dict set prints [$net getName] $codes
  }
  return $prints
}

# shapes of a net's wire on TopMetal2, or on Metal5 over a reserved track (a via by its box)
proc forbidden_shapes {net reserved} {
  set count 0
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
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
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {"TopMetal2" in $layers} {
        incr count
        continue
      }
      if {"Metal5" ni $layers} {
        continue
      }
      foreach box $reserved {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

# patch
set patch [open $patch_path r]
set lines [split [read $patch] "\n"]
close $patch
set arity [dict create connect 4 output 4 move-load 4 disconnect 3 reroute 2]
set rerouted {}
set changes 0
set number 0
foreach line $lines {
  incr number
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[llength $words] == 0} {
    continue
  }
  set where "[file tail $patch_path] line $number"
  lassign $words command inst_name pin_name net_name
  if {$command in {place move resize swap size add insert remove delete}} {
    utl::error FLW 1001 "$where: $command would change the base layers; a metal-only ECO connects placed cells only."
  }
  if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
    utl::error FLW 1002 "$where: not understood: [string trim $line]"
  }
  # a routed net whose wire lies over a spare's pin, routed again with the changed nets
  if {$command eq "reroute"} {
    set net [find_named Net $inst_name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      utl::error FLW 1017 "$where: $inst_name is no routed signal net."
    }
    lappend rerouted $net
    utl::info FLW 1027 "$where: [$net getName] is routed again with the changed nets."
    incr changes
    continue
  }
  set inst [find_named Inst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1003 "$where: no instance $inst_name."
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    utl::error FLW 1004 "$where: [$inst getName] ([[$inst getMaster] getName]) has no signal pin $pin_name."
  }
  if {$command ne "move-load" && ![regexp {^spare_[^_]+_[a-z]+[0-9]+$} [$inst getName]]} {
    utl::error FLW 1006 "$where: [$inst getName] is not a spare; $command takes spare cells only, and move-load\
      the inputs of other cells."
  }
  set direction [[$iterm getMTerm] getIoType]
  set wanted [dict get {connect INPUT move-load INPUT output OUTPUT disconnect *} $command]
  if {![string match $wanted $direction]} {
    utl::error FLW 1007 "$where: $command takes [string tolower $wanted] pins, and [$inst getName]/$pin_name is\
      [string tolower $direction]."
  }
  set old [$iterm getNet]
  switch $command {
    connect -
    move-load {
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        utl::error FLW 1005 "$where: no net $net_name."
      }
    }
    output {
      set net [find_named Net $net_name]
      if {$net eq "NULL"} {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $net_name]} {
          utl::error FLW 1018 "$where: a new net takes a plain name of letters, digits and underscores, not $net_name."
        }
        set net [odb::dbNet_create $block $net_name]
      }
    }
    disconnect {
      set net NULL
      if {$direction eq "INPUT"} {
        regexp {^(spare_[^_]+)_} [$inst getName] -> island
        set ties {}
        for {set n 0} {[set tie [$block findInst ${island}_lo$n]] ne "NULL"} {incr n} {
          if {[[$tie findITerm L_LO] getNet] ne "NULL"} {
            lappend ties [[$tie findITerm L_LO] getNet]
          }
        }
        if {[llength $ties] == 0} {
          utl::error FLW 1019 "$where: the island of [$inst getName] has no tie-low net."
        }
        # the tie with the fewest pins, since a tie cell drives eight at most
        set net [lindex [lsort -integer -index 0 [lmap tie $ties {list [llength [$tie getITerms]] $tie}]] 0 1]
        if {$old in $ties} {
          set net $old
        }
      }
    }
  }
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 1009 "$where: [$net getName] is a supply net."
  }
  if {$net eq $old} {
    utl::error FLW 1008 "$where: [$inst getName]/$pin_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}] already."
  }
  move_pin $iterm $net
  utl::info FLW 1016 "$where: [$inst getName]/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}]\
    to [expr {$net eq "NULL" ? "no net" : [$net getName]}]."
  incr changes
}

# base layers unchanged
set after [placement_now]
set differ {}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    lappend differ $name
  }
}
if {[llength $differ] > 0 || [dict size $after] != [dict size $before]} {
  utl::error FLW 1011 "The patch changed the base layers: [dict size $before] cells before and [dict size $after]\
    after, [llength $differ] moved, resized or removed ([lrange $differ 0 4])."
}

# nets whose pins end as they began keep their wires, and nets left with no pin go
set nets {}
dict for {name pins} $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    continue
  }
  if {[net_pins $net] ne $pins} {
    lappend nets $net
  }
}
foreach net $rerouted {
  if {$net ni $nets} {
    lappend nets $net
  }
}
utl::info FLW 1000 "Patch $patch_path: $changes changes, [llength $nets] nets changed."

# one driver on each changed net that has loads
foreach net $nets {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    utl::error FLW 1010 "Net [$net getName] has $drivers drivers and $loads loads after the patch."
  }
}

# their wires and guides go; a net left with one pin or none is not routed
set route {}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend route $net
  }
}
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend others $net
  }
}
set prints [wire_prints $others]

# route the changed nets alone
set report $::env(REPORTS_DIR)/6_eco_metal_drc.rpt
file delete -force $report
set markers 0
if {[llength $route] > 0} {
  set held [hold_routes $others]
  utl::info FLW 1012 "[llength [lindex $held 0]] routed nets held while [llength $route] nets are routed:\
    [lmap net $route {$net getName}]"
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
  set_nets_to_route_checked $route
  global_route -congestion_iterations 100
  clear_pin_access
  detailed_route -output_drc $report -verbose 1
  release_routes $held
  if {[file exists $report]} {
    set drc [open $report r]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
}

# every other net's wiring as it was
set now [wire_prints $others]
dict for {name codes} $prints {
  if {[dict get $now $name] ne $codes} {
    utl::error FLW 1015 "The wire of net $name, which the patch does not touch, changed while the ECO routed."
  }
}

# the changed nets routed, clear of TopMetal2 and of the reserved Metal5 tracks
set metal5 [$tech findLayer Metal5]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $metal5} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set unrouted {}
set forbidden {}
set antennas 0
foreach net $route {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  if {[forbidden_shapes $net $reserved] > 0} {
    lappend forbidden [$net getName]
  }
  incr antennas [check_antennas -net [$net getName]]
}
if {[llength $unrouted] + [llength $forbidden] > 0} {
  utl::error FLW 1014 "Changed nets without a route: [llength $unrouted] ($unrouted); with shapes on TopMetal2 or on a\
    reserved Metal5 track: [llength $forbidden] ($forbidden)."
}
utl::info FLW 1013 "Metal-only ECO: [llength $route] nets routed, [llength $rerouted] of them named by reroute,\
  $markers router markers, $antennas nets over the antenna ratio limit, [dict size $prints] other routed nets\
  unchanged."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
