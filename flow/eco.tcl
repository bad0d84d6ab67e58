utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ::extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc ::summary {label} {
  puts "eco $label"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the routed block as the router left it
extracted 5_4_eco_before
summary before

# connections of every net, to find the nets whose wires the repair invalidates
proc ::connections {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
set before [connections $block]

remove_fillers

# Long wires across the memory rows, the tree's level-5 nets among them, are buffered first. Port nets keep their
# own buffer next to the pin, so repair works behind it.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
repair_clock_nets
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) 0.10
set ::env(HOLD_SLACK_MARGIN) 0.08
repair_timing_helper
foreach net $port_nets {
  $net setDoNotTouch 0
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# The detailed router neither converged on the routed block with only the changed nets' wires taken away (440,000
# violations after three passes) nor read back its own off-grid jogs at port and memory pins (DRT-1010). Every signal
# wire therefore goes, and the block is routed again from global routing on.
set after [connections $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    incr changed
  }
}
utl::info FLW 940 "eco: $changed nets changed"
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  check_placement -verbose
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 941 "eco: unrouted nets remain"
}

extracted 5_4_eco_after
summary after
write_db $::env(RESULTS_DIR)/5_route.odb
