# A quick estimate of the workload's power on a database before routing: the sign-off's activity of the
# workload on every pin whose name the database shares with the sign-off's layout, placement parasitics,
# typical Liberty. Cells that the layout does not have (a new clock tree's buffers) take the activity
# propagated from their inputs. Writes a table in the sign-off's per-instance format, which
# scripts/power_split.py reads. A judging aid for clock-tree trials, not a sign-off figure.
#   QP_ODB       the database
#   QP_KIT       the flow's copy of the platform (lib/, setRC.tcl)
#   QP_SIGNOFF   a sign-off folder that holds activity/activity.tcl and power/ports.sdc
#   QP_OUT       the table to write
foreach name {QP_ODB QP_KIT QP_SIGNOFF QP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: $name is not set"
    exit 1
  }
}
set kit $::env(QP_KIT)
set libs [list $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libs $kit/lib/${macro}_typ_1p20V_25C.lib
}
foreach file [concat $libs [list $::env(QP_ODB) $kit/setRC.tcl $::env(QP_SIGNOFF)/activity/activity.tcl \
    $::env(QP_SIGNOFF)/power/ports.sdc]] {
  if {![file isfile $file]} {
    puts "Error: missing $file"
    exit 1
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(QP_ODB)
source $kit/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(QP_SIGNOFF)/power/ports.sdc
namespace eval ::so {}
source $::env(QP_SIGNOFF)/activity/activity.tcl
set table [open $::env(QP_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set annotated 0
set propagated 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    } else {
      incr propagated
    }
  }
}
close $table
puts "quick power: $annotated pins annotated, $propagated propagated"
