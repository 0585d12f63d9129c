set root [file normalize [file join [file dirname [info script]] ..]]

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set odb_file $::env(CHECK_ODB)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set kit [expr {[info exists ::env(CHECK_KIT)] ? $::env(CHECK_KIT) : "$root/build/kit/ihp-sg13g2"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# liberty of one corner
set suffixes {
  slow    {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typical {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast    {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
  stop "unknown corner $corner"
}
lassign [dict get $suffixes $corner] cell_lib macro_suffix
set libs [list "$kit/lib/$cell_lib.lib"]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libs "$kit/lib/${macro}_$macro_suffix.lib"
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/flow/constraints/knoll_stx_$mode.sdc"}]
foreach file [concat [list $odb_file $sdc "$kit/setRC.tcl"] $libs] {
  if {![file isfile $file]} {
    stop "missing $file"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  stop "missing $spef"
}

if {[catch {
  read_db $odb_file
  foreach lib $libs {
    read_liberty $lib
  }

  # parasitics
  source "$kit/setRC.tcl"
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "spef"
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # register clock pins, then the macros' own
  set macros [::clock_arrival::macros]
  set registers [::clock_arrival::latencies $macros]
  set everything [::clock_arrival::latencies {}]
} message]} {
  stop "$message"
}

set failures 0
foreach clock {clk cfg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    puts "FAIL: $mode has no clock $clock"
    incr failures
    continue
  }
  if {![dict exists $registers $clock] || [dict size [dict get $registers $clock]] == 0} {
    puts "FAIL: $clock reaches no register clock pin at $corner in $mode"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} [dict get $registers $clock] {
    dict for {scene seconds} $corners {
      lappend times [expr {$seconds * 1e9}]
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set macro_times {}
  if {[dict exists $everything $clock]} {
    dict for {pin corners} [dict get $everything $clock] {
      if {![dict exists $registers $clock $pin]} {
        dict for {scene seconds} $corners {
          lappend macro_times [expr {$seconds * 1e9}]
        }
      }
    }
  }
  set macro_text "no macro clock pins"
  if {[llength $macro_times]} {
    set macro_text [format "%d macro clock pins %.3f to %.3f ns" [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
  puts [format "clock %s corner %s mode %s sinks %d insertion min %.3f mean %.3f max %.3f skew %.3f ns, %s" \
    $clock $corner $mode [llength $times] $low $mean $high [expr {$high - $low}] $macro_text]
  # the slowest clock-pin transition, registers and macros alike
  set slew 0.0
  set slew_pin ""
  dict for {pin corners} [dict get $everything $clock] {
    set value [get_property [get_pins $pin] slew_max]
    if {$value > $slew} {
      set slew $value
      set slew_pin $pin
    }
  }
  puts [format "slew %s corner %s mode %s clock-pin transition max %.3f ns at %s" $clock $corner $mode $slew \
    [string map {\\ {}} [get_full_name $slew_pin]]]
  if {$high <= 0.0} {
    puts "FAIL: $clock has no insertion delay at $corner in $mode, so the tree is not propagated"
    incr failures
  }
}
puts "parasitics: $parasitics"
if {$failures} {
  exit 1
}
puts "clock tree check done"
exit 0
