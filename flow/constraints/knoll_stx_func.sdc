source /opt/signoff/sdc.tcl

set clk_period 8.33
set cfg_period 25.0

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# the flow leaves both pins free (SCAN_PINS_FREE), so that the shift paths are timed and get hold repair
if {![info exists ::env(SCAN_PINS_FREE)] || !$::env(SCAN_PINS_FREE)} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# data-net transition
# the block is signed off without crosstalk analysis, so its nets carry a guard band: a slow edge on a
# long net is the most exposed to a neighbour's coupling, and 0.75 ns at the slow corner keeps every
# stage within the slow library's characterised table (points at 0.64 and 1.26 ns) where 1.3's
# crossing read select reached 1.38 ns; the flow's repair and the sign-off's electrical check hold it
set_max_transition 0.75 [current_design]

# cost ingress, north edge
set clk_outside [at_mean_arrival clk]
set cost_inputs [get_ports {cost_valid cost_sof cost_soc cost_data[*]}]
set_input_delay {*}$clk_outside -max 3.3 $cost_inputs
set_input_delay {*}$clk_outside -min 0.0 $cost_inputs
set_output_delay {*}$clk_outside -max 3.7 [get_ports cost_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports cost_ready]

# stixel egress, south edge
set_input_delay {*}$clk_outside -max 4.2 [get_ports stx_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports stx_ready]
set stx_outputs [get_ports {stx_valid stx_data[*]}]
set_output_delay {*}$clk_outside -max 4.2 $stx_outputs
set_output_delay {*}$clk_outside -min 0.0 $stx_outputs

# register port, cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 11.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 11.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# scan pins, a quarter of their clock
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg_outside -max [expr {0.25 * $cfg_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]
if {[info exists ::env(SCAN_PINS_FREE)] && $::env(SCAN_PINS_FREE)} {
  set test_pins [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $test_pins
  set_input_delay {*}$clk_outside -min 0.0 $test_pins
  # the test pins are static in this mode and change only at the 40 ns shift clock, so their setup paths
  # get four clk periods while hold stays at the same edge
  set_multicycle_path 4 -setup -from $test_pins
  set_multicycle_path 3 -hold -from $test_pins
}

# asynchronous resets
# rst_n and cfg_rst_n are asserted asynchronously and released through a two-flop synchronizer in their own
# domain, and the register crossing's two halves take them through two-flop synchronizers as synchronous
# clears, so their paths get a bound of one clk period and no hold check
# an input delay of zero on each pin's own clock gives their paths a start point, so that the paths into
# the first stages of the clear synchronizers, which sample the pins at D pins, are timed too; the
# bound below replaces the clock relation of every reset path
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 0.0 [get_ports cfg_rst_n]
set reset_pins [get_ports {rst_n cfg_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# register port crossing
# the request and acknowledge flags cross through stx_sync two-flop synchronizers, and address, write data and
# read data are held while their flag is in flight, so each crossing path needs only a bound of one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
