# Setup shared by the OpenROAD checks that time one corner a session (check_clock_tree.tcl, check_reset_race.tcl):
# their environment variables, the kit and the corner's liberty files. Each stops with a FAIL line.

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

# the values of the named environment variables, each of which must be set
proc required_env {names} {
  set values {}
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
    lappend values $::env($name)
  }
  return $values
}

# the value of an environment variable, or the default when it is not set
proc optional_env {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# the standard cells' liberty of one corner, then the two SRAM macros' (whose fast corner is at -55 C)
proc corner_libs {kit corner} {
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
  return $libs
}

proc require_files {files} {
  foreach file $files {
    if {![file isfile $file]} {
      stop "missing $file"
    }
  }
}
