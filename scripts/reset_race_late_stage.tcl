# Bad input of check-reset-race, appended to a copy of the functional SDC: the wire into the D pin of the first
# stage of rst_n's clear synchronizer is given a delay of 5 ns, so that the stage samples rst_n late. This
# OpenROAD has no set_annotated_delay, so the wire's arcs are annotated as that command does.
set late_pin [get_pins {u_rst_clk_clear_sync.stage1*/D}]
if {[llength $late_pin] != 1} {
  error "no single D pin of u_rst_clk_clear_sync.stage1"
}
set late_arcs 0
set late_edges [[lindex [$late_pin vertices] 0] in_edge_iterator]
while {[$late_edges has_next]} {
  set late_edge [$late_edges next]
  if {[$late_edge role] ne "wire"} continue
  foreach late_arc [$late_edge timing_arcs] {
    sta::set_arc_delay $late_edge $late_arc [sta::cmd_scene] all [sta::time_ui_sta 5.0]
    incr late_arcs
  }
}
$late_edges finish
if {$late_arcs == 0} {
  error "no wire arc into [get_full_name $late_pin]"
}
