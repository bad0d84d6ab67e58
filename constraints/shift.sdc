# clocks, the tester's 40 ns shift clock on both ports
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the clock ports may be 0.10 ns apart, which counts against every path between the clocks
set port_misalignment 0.10
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {0.22 + $port_misalignment}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {0.05 + $port_misalignment}]
}

# shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_mode]
# shift enable on, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# chain 0 shifts on cfg_clk, chains 1 to 7 on core_clk
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {scan_in[0]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# functional ports, which the tester holds and strobes at the scan budget
set core_inputs [get_ports {smp_valid smp_data[*] smp_last dec_ready}]
set core_outputs [get_ports {smp_ready dec_valid dec_data[*] dec_last}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set register_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$cfg_outside -max 16.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 16.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# resets
# resets are asynchronous, and their delay only anchors the bound below to their own clock
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
# asserted asynchronously and, with the synchronizers bypassed, straight onto the flops, so only a bound is kept
set_max_delay 16.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
