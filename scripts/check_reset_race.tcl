# Reset race at the register port's load edge (rtl/stx_regs.sv), one corner a session.
# rst_n clears the registers behind read_value asynchronously, so a fall of rst_n can change the D pins of
# u_regs.port_rdata at the load edge. A transfer struck that way is dropped only if the first stage of
# u_rst_clk_clear_sync samples rst_n low at that same edge, so every fall that reaches a port_rdata D pin
# inside its hold window must reach the first stage's D pin with full setup. In times from the clk source edge:
#   t_d = max over port_rdata bits of (late clock arrival at CLK + hold time + hold uncertainty
#         - early arrival at D from rst_n)
#   t_s = early clock arrival at the first stage's CLK - setup time - setup uncertainty - late arrival at its
#         D from rst_n
# and the margin t_s - t_d must be positive. Both are read from the checks' slacks, so the SDC's clock
# uncertainty and the reconvergence credit count as in any other check.

set root [file normalize [file join [file dirname [info script]] ..]]

source [file join $root scripts corner_session.tcl]

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc bare_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

lassign [required_env {CHECK_ODB CHECK_CORNER CHECK_SPEF}] odb_file corner spef
set kit [optional_env CHECK_KIT "$root/build/kit/ihp-sg13g2"]
set libs [corner_libs $kit $corner]
set sdc [optional_env CHECK_SDC "$root/flow/constraints/knoll_stx_func.sdc"]
require_files [concat [list $odb_file $sdc $spef "$kit/setRC.tcl"] $libs]

if {[catch {
  read_db $odb_file
  foreach lib $libs {
    read_liberty $lib
  }
  source "$kit/setRC.tcl"
  read_spef $spef

  # the clears reach port_rdata through the registers' asynchronous clear-to-output arcs
  set sta_preset_clear_arcs_enabled 1
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # The SDC gives the reset ports a max delay that ignores clock latency and no hold check, and rst_n a max
  # input delay only. Here both of rst_n's paths are timed against the clk edge at which it falls: a min input
  # delay of zero too, and the two exceptions lifted, so that the min paths into port_rdata end in hold checks
  # and the path into the first stage in a setup check, each with its propagated clock.
  set_input_delay -clock clk -min 0.0 -add_delay [get_ports rst_n]
  set reset_pins [get_ports {rst_n cfg_rst_n}]
  unset_path_exceptions -hold -from $reset_pins
  unset_path_exceptions -setup -from $reset_pins
} message]} {
  stop $message
}

# every loaded net annotated by the SPEF
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  stop "cannot read report_parasitic_annotation"
}
set listed {}
foreach line [split $text \n] {
  dict set listed [string map {\\ {}} [string trim $line]] 1
}
set loaded 0
set unannotated {}
foreach net [[ord::get_db_block] getNets] {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2 || [$net getSigType] in {POWER GROUND}} continue
  incr loaded
  foreach pin $pins {
    if {[dict exists $listed [string map {\\ {}} [$pin getName]]]} {
      lappend unannotated [$net getName]
      break
    }
  }
}
if {$loaded == 0} {
  stop "the database has no loaded nets"
}
if {[llength $unannotated]} {
  stop "$spef leaves [llength $unannotated] of $loaded loaded nets unannotated, such as [lrange $unannotated 0 2]"
}
puts "parasitics: $spef, $loaded loaded nets annotated"

# the held read data's D pins, one register a bit, and the first stage of rst_n's clear synchronizer
set data_pins {}
set first_stage {}
foreach instance [all_registers -cells] {
  set name [bare_name $instance]
  if {[regexp {^u_regs\.port_rdata\[(\d+)\]} $name -> bit]} {
    if {[dict exists $data_pins $bit]} {
      stop "port_rdata\[$bit\] has two registers, [bare_name [dict get $data_pins $bit]] and $name"
    }
    set pin [get_pins -quiet -of_objects $instance -filter "name == D"]
    if {[llength $pin] != 1} {
      stop "register $name has no D pin"
    }
    dict set data_pins $bit $pin
  } elseif {[regexp {^u_rst_clk_clear_sync\.stage1\M} $name]} {
    lappend first_stage $instance
  }
}
if {[dict size $data_pins] == 0} {
  stop "no D pin of a u_regs.port_rdata register found"
}
if {[llength $first_stage] != 1} {
  stop "[llength $first_stage] registers named u_rst_clk_clear_sync.stage1, one expected"
}
set first_d [get_pins -quiet -of_objects [lindex $first_stage 0] -filter "name == D"]
if {[llength $first_d] != 1} {
  stop "the first stage [bare_name [lindex $first_stage 0]] has no D pin"
}

# whether a path passes through an asynchronous clear or preset arc of a register
proc through_clear_arc {path} {
  set pins {}
  foreach pin [$path pins] {
    dict set pins [get_full_name $pin] 1
  }
  foreach pin [$path pins] {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "Reg Set/Clr" && [dict exists $pins [get_full_name [$edge to_pin]]]} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# read data: the worst rst_n fall into each port_rdata D pin, rising and falling at D alone
set rst_n [get_ports rst_n]
set worst {}
set reached {}
if {[catch {
  foreach transition {rise fall} {
    foreach end [find_timing_paths -fall_from $rst_n -${transition}_to [dict values $data_pins] -path_delay min \
                   -group_path_count [expr {2 * [dict size $data_pins]}] -endpoint_path_count 1] {
      set pin [bare_name [$end pin]]
      if {[$end check_role] ne "hold"} {
        stop "the path from rst_n to $pin ends in a [$end check_role] check, not in a hold check"
      }
      if {![through_clear_arc [$end path]]} {
        stop "rst_n reaches $pin other than through an asynchronous clear arc"
      }
      set clock [ns [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]]
      set hold [ns [$end margin]]
      set data [ns [[$end path] arrival]]
      # the hold check is at the edge at which rst_n falls, so the negated slack is t_d
      set t_d [expr {-[ns [$end slack]]}]
      dict set reached $pin 1
      if {![dict size $worst] || $t_d > [dict get $worst t_d]} {
        set worst [dict create t_d $t_d pin $pin object [$end pin] transition $transition clock $clock hold $hold \
          data $data other [expr {$t_d - ($clock + $hold - $data)}]]
      }
    }
  }
} message]} {
  stop $message
}
set missing {}
dict for {bit pin} $data_pins {
  if {![dict exists $reached [bare_name $pin]]} {
    lappend missing "port_rdata\[$bit\]"
  }
}
puts "read data: rst_n reaches [dict size $reached] of [dict size $data_pins] port_rdata D pins through clear arcs"
if {[llength $missing]} {
  stop "no path from rst_n through the clear arcs to the D pin of [join [lsort -dictionary $missing] {, }]"
}

# first stage: the latest rst_n fall at its D pin
set first_pin [bare_name $first_d]
if {[catch {
  set ends [find_timing_paths -fall_from $rst_n -to $first_d -path_delay max]
} message]} {
  stop $message
}
if {[llength $ends] != 1} {
  stop "no path from rst_n to $first_pin"
}
set end [lindex $ends 0]
if {[$end check_role] ne "setup" || [$end is_path_delay]} {
  stop "the path from rst_n to $first_pin is not timed as a setup check against its propagated clock"
}
set s_clock [ns [expr {[[$end target_clk_path] arrival] - [[$end target_clk_edge] time]}]]
set s_setup [ns [$end margin]]
set s_data [ns [[$end path] arrival]]
# the setup check is at the next edge, one period of the capturing clock on
set t_s [expr {[ns [$end slack]] - [ns [[$end target_clk] period]]}]
set s_other [expr {($s_clock - $s_setup - $s_data) - $t_s}]

# one full path of each kind, for the figures above: clock arrival, check time and data arrival
puts "read data, worst bit:"
report_checks -fall_from $rst_n -[dict get $worst transition]_to [dict get $worst object] -path_delay min \
  -format full_clock_expanded -digits 3
puts "first stage:"
report_checks -fall_from $rst_n -to $first_d -path_delay max -format full_clock_expanded -digits 3

puts [format "read data %s: clock %.3f ns + hold %.3f ns + uncertainty and reconvergence %.3f ns - rst_n min %.3f ns" \
  [dict get $worst pin] [dict get $worst clock] [dict get $worst hold] [dict get $worst other] [dict get $worst data]]
puts [format "first stage %s: clock %.3f ns - setup %.3f ns - uncertainty and reconvergence %.3f ns - rst_n max %.3f ns" \
  $first_pin $s_clock $s_setup $s_other $s_data]
set t_d [dict get $worst t_d]
set margin [expr {$t_s - $t_d}]
puts [format "reset race corner %s: first stage samples rst_n up to %.3f ns, read data can change until %.3f ns (%s), margin %.3f ns" \
  $corner $t_s $t_d [dict get $worst pin] $margin]
if {$margin <= 0.0} {
  stop [format "margin %.3f ns at %s: a fall of rst_n can change %s at the load edge while %s samples it high" \
    $margin $corner [dict get $worst pin] $first_pin]
}
puts "reset race check done"
exit 0
