source /opt/signoff/sdc.tcl

set shift_period 40.0
set port_budget [expr {0.25 * $shift_period}]

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the scan enable selects every chain for the whole shift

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

# clk side ports and chains 0 to 7
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {cost_valid cost_sof cost_soc cost_data[*] stx_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {cost_ready stx_valid stx_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# cfg_clk side ports and chain 8
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$cfg_outside -max $port_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $port_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# asynchronous resets
# in test mode the reset pins bypass the synchronizers and clear the registers directly, and they are
# held inactive while shifting, so their paths get a bound of one functional clk period and no hold check
# an input delay of zero on each pin's own clock gives their paths a start point, so that the paths into
# the first stages of the clear synchronizers, which sample the pins at D pins, are timed too; the
# bound below replaces the clock relation of every reset path
set_input_delay -clock clk -max 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk -max 0.0 [get_ports cfg_rst_n]
set reset_pins [get_ports {rst_n cfg_rst_n}]
set_max_delay 8.33 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# register port crossing
# chains never mix the two clocks, and the functional crossings through stx_sync keep the same bound as in
# the functional mode
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 8.33 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
