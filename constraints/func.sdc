# clocks: 7.30 ns, or a speed grade's core_clk period from CORE_PERIOD_NS (the flow's variant and sign-off's mode set
# it), with cfg_clk at twice the period of core_clk from the same source
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 7.30
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] [get_ports cfg_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the clock ports may be 0.10 ns apart, which counts against every path between the clocks
set port_misalignment 0.10
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {0.22 + $port_misalignment}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {0.05 + $port_misalignment}]
}

# test mode off
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_EN_FREE)]} {
  # the chip holds the scan inputs low outside test
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # shift off, except in the flow, which leaves scan_en and scan_in free so that the shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# outside drivers and loads
# The timing views are written without the driver, which write_timing_model would count into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# sample input
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_valid smp_data[*] smp_last}]
set_input_delay {*}$core_outside -max 2.90 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 2.90 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# decoded output
set decoded_outputs [get_ports {dec_valid dec_data[*] dec_last}]
set_output_delay {*}$core_outside -max 3.65 $decoded_outputs
set_output_delay {*}$core_outside -min 0.0 $decoded_outputs
set_input_delay {*}$core_outside -max 3.65 [get_ports dec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports dec_ready]

# register access
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports -filter "direction == input" s_axi_*]
set register_outputs [concat [get_ports -filter "direction == output" s_axi_*] [get_ports irq]]
set_input_delay {*}$cfg_outside -max 8.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 8.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# scan outputs, at the shift budget on the clock of their chain
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[0]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[0]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
# the tester reads scan_out in shift mode only
set_false_path -to [get_ports {scan_out[*]}]

# scan inputs in the flow, on the clock of their chain
# Only the lower end of the shift budget (0.0 ns) is given, for hold repair. The upper end (16.0 ns of a 40 ns shift
# cycle) has no meaning at the functional period, and shift setup has over 9 ns to spare.
if {[info exists ::env(SCAN_EN_FREE)]} {
  set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[0]}]
  set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$core_outside -min 0.0 $core_scan_in
}

# resets
# resets are asynchronous, and their delay only anchors the bound below to their own clock
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]
# assertion is asynchronous and release passes a reset_sync, so the ports keep only a bound of one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
