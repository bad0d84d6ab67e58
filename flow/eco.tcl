utl::set_metrics_stage "eco__{}"
set ::eco_wire_length 400
set ::eco_slew_buffer sg13g2_buf_8
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc ::extracted {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_corner_spef $::env(RESULTS_DIR)/$name.spef
}

proc ::summary {label} {
  puts "eco $label"
  puts [corner_slacks]
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# the routed block as the router left it
extracted 5_4_eco_before
summary before

# Repair reads the extracted parasitics of every net it leaves alone. A net that it changes loses them, and would
# then be timed with no wire at all (EST-0027): placement estimates are laid under the extraction, so that a changed
# net falls back to its estimate. The estimate still misses a detour round a memory row, hence the margins below.
estimate_parasitics -placement
read_corner_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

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
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

# The global routes of the routed block stay, and only the nets that repair changes are routed globally again, so
# that the unchanged nets keep their course through the channels between the memory rows. A full global route here
# gave a decoder net whose pins stand 400 um apart, across a memory row, 0.39 pF and 4.96 ns of slew.
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl
global_route -start_incremental

# Release 1.2 balances its held tree once more here, with the extracted parasitics of the routed block
# (flow/clock_power/eco_balance.tcl); the other releases leave ECO_CLOCK_WINDOW_NS at 0.
if {$::env(ECO_CLOCK_WINDOW_NS) > 0} {
  source $::env(PROJECT_ROOT)/flow/clock_power/eco_balance.tcl
}

# Long clock wires across the memory rows, the tree's level-5 nets among them, are split at 400 um. This comes
# before the port nets are held, since the clock port nets are among the long ones. Release 1.2's tree is held as
# built and has its own repeaters, so its variant leaves this out.
if {$::env(ECO_SPLIT_CLOCK_NETS)} {
  repair_clock_nets -max_wire_length $::eco_wire_length
}

# Port nets keep their own buffer next to the pin, so repair works behind it.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
# Nets across the memory rows are routed round them, longer than placement estimates them, so wires are split at
# 400 um, and slew and capacitance are repaired to 80% and 60% of their limits. A changed net is routed again in
# detail and read 1.3 times its capacitance limit once (392 fF, run 07).
repair_design -verbose -max_wire_length $::eco_wire_length -slew_margin 20 -cap_margin 40 -match_cell_footprint

# repair_design leaves some extracted slew and capacitance misses alone (its own estimate of the net is within the
# limit): each such net gets a strong buffer next to its driver.
source $::env(PROJECT_ROOT)/flow/routed_edit.tcl

set buffered {}
foreach name [slew_violators] {
  set pin [pin_by_name $name]
  if {$pin eq ""} {
    utl::warn FLW 942 "eco: slew or capacitance miss on $name, which is no cell pin, is left"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set net_name [get_full_name $net]
  if {[lsearch -exact $buffered $net_name] >= 0} continue
  # the database escapes the brackets of bus names that the timer prints plainly
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {[ {\[} ] {\]}} $net_name]]
  }
  if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
    utl::warn FLW 943 "eco: slew or capacitance miss on $name is left to the clock or port repair"
    continue
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 944 "eco: slew or capacitance miss on $name has no cell driver, and is left"
    continue
  }
  # at the driver pin, which on a memory lies far from the instance origin
  set box [$driver getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  # without -buffer_name and -net_name, insert_buffer stops with a segmentation fault in this OpenROAD build
  set index [llength $buffered]
  insert_buffer -buffer_cell $::eco_slew_buffer -net [string map {[ {\[} ] {\]}} $net_name] \
    -location [list $x $y] \
    -buffer_name eco_slew_buf_$index -net_name eco_slew_net_$index
  lappend buffered $net_name
}
utl::info FLW 945 "eco: [llength $buffered] nets buffered at their driver for slew or capacitance"

set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN_NS)
set ::env(HOLD_SLACK_MARGIN) 0.10
repair_timing_helper
summary repaired
foreach net $port_nets {
  $net setDoNotTouch 0
}

# only new and resized cells move: legalization otherwise moved cells up to 161 um
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
      && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The detailed router neither converged on the routed block with only the changed nets' wires taken away (440,000
# violations after three passes) nor read back its own off-grid jogs at port and memory pins (DRT-1010). Every signal
# wire therefore goes, and the block is routed again in detail along the global routes. Detailed routing inside this
# session left no minimum-area patch in the database (run 06: 0 patches, 9,600 Metal2 to Metal4 minimum-area faults at
# sign-off), so the database goes back through the flow's own detailed-routing stage, as its global-route database.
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
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 946 "eco: $unguided nets have no global route"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
summary "global route"
source $::env(PROJECT_ROOT)/flow/post_global_route.tcl
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
