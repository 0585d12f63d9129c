set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts corner_session.tcl]

lassign [required_env {CHECK_ODB CHECK_CORNER CHECK_MODE}] odb_file corner mode
set kit [optional_env CHECK_KIT "$root/build/kit/ihp-sg13g2"]
set spef [optional_env CHECK_SPEF ""]
set libs [corner_libs $kit $corner]
set sdc [optional_env CHECK_SDC "$root/flow/constraints/knoll_stx_$mode.sdc"]
require_files [concat [list $odb_file $sdc "$kit/setRC.tcl"] $libs]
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
