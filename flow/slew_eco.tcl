utl::set_metrics_stage "slew__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_routed.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
source $::env(PROJECT_ROOT)/flow/routed_edit.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set pin_list $::env(RESULTS_DIR)/5_5_slew_pins.txt

# The second detailed route follows global routes that the repair stage estimated, and a detour round a memory row
# can still leave an input over its slew limit (P2.u_ram/A_ADDR[3], 0.661 ns against 0.595 ns in run 31). Each load
# pin with a miss gets a buffer beside it, so that its own wire is short, and only the two nets of each buffer are
# routed again. A miss at a driver or on a held net is left to sign-off. Extraction rewrites the wires without the
# router's minimum-area patches, so the misses are found in a session of their own (SLEW_STEP find), and the edit
# (SLEW_STEP edit) starts from the routed database again.
if {$::env(SLEW_STEP) eq "find"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_slew.spef
  read_corner_spef $::env(RESULTS_DIR)/5_5_slew.spef
  puts [corner_slacks]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set names {}
  foreach name [slew_violators] {
    set pin [pin_by_name $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      utl::warn FLW 963 "slew: miss on $name, which is no load pin, is left"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set db_net [$block findNet [string map {[ {\[} ] {\]}} [get_full_name $net]]]
    if {$db_net eq "NULL"} {
      set db_net [$block findNet [get_full_name $net]]
    }
    if {$db_net eq "NULL" || [$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} {
      utl::warn FLW 964 "slew: miss on $name is on a held or clock net, and is left"
      continue
    }
    lappend names $name
  }
  set output [open $pin_list w]
  puts $output [join $names \n]
  close $output
  utl::info FLW 965 "slew: [llength $names] load pins over their limit"
  exit
}

set input [open $pin_list]
set loads [lmap name [split [string trim [read $input]] \n] {pin_by_name $name}]
close $input
# with no miss the routed database stands as it is
if {![llength $loads]} {
  exit
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
proc ::net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

source $::env(FASTROUTE_TCL)
source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl
global_route -start_incremental

set index 0
foreach pin $loads {
  # beside the pin, and out of its instance where the pin lies on a memory's edge
  set iterm [sta::sta_to_db_pin $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set outline [[$iterm getInst] getBBox]
  set away [ord::microns_to_dbu 6]
  set gaps [list [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}] \
              [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}]]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
      0 {set x [expr {[$outline xMin] - $away}]}
      1 {set x [expr {[$outline xMax] + $away}]}
      2 {set y [expr {[$outline yMin] - $away}]}
      3 {set y [expr {[$outline yMax] + $away}]}
    }
  }
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x $y] \
    -buffer_name slew_buf_$index -net_name slew_net_$index
  utl::info FLW 966 "slew: slew_buf_$index before [get_full_name $pin]"
  incr index
}

# legalization into room taken from the fill, with every other cell locked
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}}]
utl::info FLW 967 "slew: [clear_fill $new_cells] fill cells taken out around [llength $new_cells] new cells"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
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
filler_placement -prefix SLEW_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_slew.rpt

# a net that gained or lost a pin loses its wires
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 968 "slew: $name has no global route"
  }
  lappend rerouted $name
}
utl::info FLW 969 "slew: [llength $rerouted] nets to route: $rerouted"
route_changed

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_slew.log]
if {$antennas > 0} {
  utl::error FLW 947 "slew: $antennas antenna faults on the routed nets"
}

write_db $::env(RESULTS_DIR)/5_route.odb
