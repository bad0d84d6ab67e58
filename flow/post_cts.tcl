# port budgets now count from the built tree, so the constraints are read again before balancing and repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Tree nets that cross a memory row are routed round it, and broke the clock-pin slew limit after routing: clock
# wires are split at 400 um before the balancing.
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
detailed_placement

# the mean arrivals moved with the balancing
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Every port keeps its buffer next to the pin, so repair may buffer only behind it. Hold repair put a delay cell
# between s_axi_araddr[2] and its buffer otherwise.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# Decoder nets that cross a memory row are routed round it, far longer than placement estimates them, and were the
# slew, capacitance and setup misses of the routed block: wires are split at 400 um here, ahead of routing.
repair_design -verbose -max_wire_length 400 -slew_margin 20 -cap_margin 20

# Setup is repaired to a margin of 0.3 ns here, because global-route parasitics read about 0.6 ns worse than these
# and repair at global route is the slowest.
set ::env(SETUP_SLACK_MARGIN) 0.3
repair_timing_helper
unset ::env(SETUP_SLACK_MARGIN)
detailed_placement
global_connect
check_placement -verbose
