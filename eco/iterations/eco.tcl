utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ECO_FROM is the first stage: edit (release 1.0's database), route (5_1_grt.odb) or final (5_2_route.odb)
set base $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set stages {edit route final}
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "edit"}]
if {$from ni $stages} {
  utl::error FLW 970 "eco: ECO_FROM is $from, not one of $stages"
}
set start [lsearch $stages $from]

# the kit's Liberty default_max_fanout, which binds clock, scan enable and reset nets too
set ::max_fanout 8

# names
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# reports
proc summary {label} {
  puts "eco $label"
  puts [corner_slacks]
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc new_paths {names} {
  set outputs {}
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs {*}[get_pins -quiet $name/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach delay {max min} {
    report_checks -path_delay $delay -through $outputs -group_path_count 12 -endpoint_path_count 1 -format end
  }
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getName] [$master getType] {*}[$inst getLocation]]
  }
  return $cells
}

# netlist queries
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 975 "eco: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_of {net master} {
  set inst [driver $net]
  if {$inst eq "" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 976 "eco: [$net getName] is not driven by a $master"
  }
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc fanout {net} {
  return [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# netlist edits, with every net that gains or loses a pin noted for repair and routing
set ::touched [dict create]
set ::added {}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if {$net eq "NULL"} {
    utl::error FLW 977 "eco: net $name not created"
  }
  return $net
}

proc add_cell {master name module {location {}}} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name] 0 $module]
  if {$inst eq "NULL"} {
    utl::error FLW 978 "eco: cell $name not created"
  }
  if {$location ne ""} {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  lappend ::added $inst
  return $inst
}

proc add_gate {master name module connections} {
  set inst [add_cell $master $name $module]
  dict for {pin net} $connections {
    attach [$inst findITerm $pin] $net
  }
  return $inst
}

# scan chains
proc scan_successor {net} {
  set found {}
  foreach iterm [loads $net] {
    set follow $iterm
    while {1} {
      if {[[$follow getMTerm] getName] eq "SCD"} {
        lappend found $iterm
        break
      }
      set inst [$follow getInst]
      if {![is_buffer $inst]} break
      set next [output_net $inst]
      if {[llength [$next getBTerms]]} {
        lappend found $iterm
        break
      }
      if {[llength [loads $next]] != 1} break
      set follow [lindex [loads $next] 0]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 979 "eco: [$net getName] has [llength $found] scan loads"
  }
  return [lindex $found 0]
}

proc scan_insert {neighbour flops} {
  set previous [pin_net $neighbour Q]
  set successor [scan_successor $previous]
  foreach flop $flops {
    attach [$flop findITerm SCD] $previous
    set previous [pin_net $flop Q]
  }
  attach $successor $previous
}

# Clock leaves and the scan enable and reset trees are mostly at the fanout limit. A new pin goes on the
# neighbour's net if it has a free load, else on the nearest net with one under the closest common buffer, at the
# neighbour's depth for a clock so that the new register is clocked like its neighbour.
proc distance {net point} {
  lassign $point x y
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
  }
  return $nearest
}

proc net_with_room {net point {same_depth 0}} {
  if {[fanout $net] < $::max_fanout} {
    return $net
  }
  set ancestor $net
  set depth 0
  while {1} {
    set inst [driver $ancestor]
    if {$inst eq "" || ![is_buffer $inst]} break
    set ancestor [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    incr depth
    set level [list $ancestor]
    set best ""
    set best_distance inf
    for {set step 1} {[llength $level]} {incr step} {
      set next {}
      foreach parent $level {
        foreach iterm [loads $parent] {
          set child [$iterm getInst]
          if {![is_buffer $child]} continue
          set candidate [output_net $child]
          if {$candidate eq "NULL"} continue
          lappend next $candidate
          if {($same_depth && $step != $depth) || [fanout $candidate] >= $::max_fanout} continue
          set candidate_distance [distance $candidate $point]
          if {$candidate_distance < $best_distance} {
            set best $candidate
            set best_distance $candidate_distance
          }
        }
      }
      set level $next
    }
    if {$best ne ""} {
      utl::info FLW 980 "eco: [$net getName] is full, [$best getName] taken"
      return $best
    }
  }
  utl::error FLW 981 "eco: no net with a free load near [$net getName]"
}

# a new register of its neighbour's master, beside it, on the neighbour's clock, scan enable and reset trees
proc add_register {name neighbour reset} {
  set point [$neighbour getLocation]
  set flop [add_cell [[$neighbour getMaster] getName] [dict get $::new_registers $name] [$neighbour getModule] $point]
  attach [$flop findITerm CLK] [net_with_room [pin_net $neighbour CLK] $point 1]
  attach [$flop findITerm SCE] [net_with_room [pin_net $neighbour SCE] $point]
  attach [$flop findITerm RESET_B] [net_with_room $reset $point]
  return $flop
}

source $::env(PROJECT_ROOT)/flow/routed_edit.tcl

if {$start == 0} {
  read_db $base/6_final.odb
} else {
  read_db $results/[lindex {- 5_1_grt.odb 5_2_route.odb} $start]
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
set_propagated_clock [all_clocks]

if {$start == 0} {
  # release 1.0 with its own parasitics
  file copy -force $base/6_final.spef $results/6_0_base.spef
  estimate_parasitics -placement
  read_corner_spef $results/6_0_base.spef
  summary "before"

  set cells_before [snapshot $block]
  set report [open $results/eco_cells_before.txt w]
  puts $report $cells_before
  close $report
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }

  # registers of the new netlist that release 1.0 lacks, under the names that synthesis gave them
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$_\w+_$} [plain [$inst getName]] -> name]} {
      dict set registers $name $inst
    }
  }
  set synthesised [dict create]
  set unit ""
  set netlist [open $results/1_2_yosys.v]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\[^$ ]+\$askeaton\.(\S+) } $line -> name]} {
      set unit $name/
    } elseif {[regexp {^module } $line]} {
      set unit ""
    } elseif {[regexp {^\s+sg13g2_\w+ \\(\S+)(\$_[A-Z0-9_]+_) +\($} $line -> name suffix]} {
      dict set synthesised $unit$name $unit$name$suffix
    }
  }
  close $netlist
  set ::new_registers [dict filter $synthesised script {name full} {expr {![dict exists $registers $name]}}]
  dict for {name inst} $registers {
    if {![dict exists $synthesised $name]} {
      utl::warn FLW 971 "eco: register $name of release 1.0 is not in the new netlist"
    }
  }
  utl::info FLW 972 "eco: new registers [dict values $::new_registers]"
  if {[dict size $::new_registers] != 7} {
    utl::error FLW 973 "eco: [dict size $::new_registers] new registers, 7 expected"
  }
  proc register {name} {
    if {![dict exists $::registers $name]} {
      utl::error FLW 974 "eco: no register $name in the database"
    }
    return [dict get $::registers $name]
  }

  # global routing follows the edits from here on
  source $::env(FASTROUTE_TCL)
  source $::env(PROJECT_ROOT)/flow/pre_global_route.tcl
  global_route -start_incremental

  # regfile
  set regfile [[$block findModInst u_regfile] getMaster]
  set early_stop_cfg [register u_regfile/cfg_early_stop]
  set data_bit2 [register u_regfile/u_axi_lite_slave.write_data[2]]

  # write data bit 3 and its input buffer
  set port_buffer [[lindex [loads [[$block findBTerm {s_axi_wdata[2]}] getNet]] 0] getInst]
  set port_bit3 [$block findBTerm {s_axi_wdata[3]}]
  set wdata_in [add_net s_axi_wdata_in[3]]
  set input_buffer [add_gate [[$port_buffer getMaster] getName] s_axi_wdata_in_buffer[3] [$port_buffer getModule] \
    [dict create A [$port_bit3 getNet] X $wdata_in]]
  $input_buffer setLocation [[[lindex [$port_bit3 getBPins] 0] getBBox] xMin] [lindex [$port_buffer getLocation] 1]
  $input_buffer setPlacementStatus PLACED

  # the data register has no reset, and shares its neighbour's tie cell
  set data_bit3 [add_register u_regfile/u_axi_lite_slave.write_data[3] $data_bit2 [pin_net $data_bit2 RESET_B]]
  set data_bit3_q [add_net u_regfile/u_axi_lite_slave.write_data[3]]
  attach [$data_bit3 findITerm Q] $data_bit3_q
  attach [$data_bit3 findITerm D] $wdata_in
  scan_insert $data_bit2 [list $data_bit3]

  # CTRL bits 3:2
  # cfg_early_stop is loaded by an a21o, (Q & A2) | B1, whose A2 is "no CTRL write": the new bits take
  # D = !held_reset_n | (A2 ? Q : write_data)
  set not_written [pin_net [driver_of [pin_net $early_stop_cfg D] sg13g2_a21o_1] A2]
  set held_reset_n [$block findNet cfg_held_reset_n]
  set cfg_max {}
  foreach bit {0 1} data [list [pin_net $data_bit2 Q] $data_bit3_q] {
    set flop [add_register u_regfile/cfg_max_iterations[$bit] $early_stop_cfg [pin_net $early_stop_cfg RESET_B]]
    set q [add_net cfg_max_iterations[$bit]]
    attach [$flop findITerm Q] $q
    set kept [add_net u_regfile/cfg_max_iterations_kept[$bit]]
    add_gate sg13g2_mux2_1 u_regfile/eco_max_iterations_write[$bit] $regfile \
      [dict create A0 $data A1 $q S $not_written X $kept]
    set next [add_net u_regfile/cfg_max_iterations_next[$bit]]
    add_gate sg13g2_nand2b_1 u_regfile/eco_max_iterations_reset[$bit] $regfile \
      [dict create A_N $kept B $held_reset_n Y $next]
    attach [$flop findITerm D] $next
    lappend cfg_max $flop
  }
  scan_insert $early_stop_cfg $cfg_max

  # CTRL read back
  # cfg_early_stop is read through a nor3 of its inverse and the two halves of "read_index == CTRL", which give the
  # new bits their select
  set select_halves {}
  foreach iterm [loads [pin_net $early_stop_cfg Q]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_inv_1"} continue
    foreach load [loads [output_net $inst]] {
      set gate [$load getInst]
      if {[[$gate getMaster] getName] ne "sg13g2_nor3_1"} continue
      lappend select_halves [lmap pin {A B C} {
        expr {$pin eq [[$load getMTerm] getName] ? [continue] : [pin_net $gate $pin]}
      }]
    }
  }
  if {[llength $select_halves] != 1} {
    utl::error FLW 982 "eco: [llength $select_halves] read-back gates of cfg_early_stop"
  }
  lassign [lindex $select_halves 0] index_low index_high
  set ctrl_read [add_net u_regfile/ctrl_read]
  add_gate sg13g2_nor2_1 u_regfile/eco_ctrl_read $regfile [dict create A $index_low B $index_high Y $ctrl_read]
  foreach bit {2 3} flop $cfg_max {
    set read_flop [register u_regfile/u_axi_lite_slave.s_axi_rdata[$bit]]
    set read_next [add_net u_regfile/read_data_next[$bit]]
    add_gate sg13g2_a21o_1 u_regfile/eco_read_data[$bit] $regfile \
      [dict create A1 [pin_net $flop Q] A2 $ctrl_read B1 [pin_net $read_flop D] X $read_next]
    attach [$read_flop findITerm D] $read_next
  }

  # loop_ctrl
  # The core's copy and the burst setting reset to 3, and a register that resets to 1 is a reset register with
  # inverted data here, as early_copy is.
  set loop_ctrl [[$block findModInst u_loop_ctrl] getMaster]
  set early_copy [register u_loop_ctrl/early_copy]
  set early_stop [register u_loop_ctrl/early_stop]

  # early_copy is loaded by an a21oi whose A2 is "hold" (no configuration reset edge): the new bits take
  # !max_seen = hold ? !max_copy : !cfg_max_iterations, into the copy and the burst setting alike
  set hold [pin_net [driver_of [pin_net $early_copy D] sg13g2_a21oi_1] A2]
  set copies {}
  set limits {}
  foreach bit {0 1} cfg_flop $cfg_max {
    set copy [add_register u_loop_ctrl/max_copy[$bit] $early_copy [pin_net $early_copy RESET_B]]
    set copy_q [add_net u_loop_ctrl/max_copy_inverted[$bit]]
    attach [$copy findITerm Q] $copy_q
    set limit [add_register u_loop_ctrl/max_iterations[$bit] $early_stop [pin_net $early_stop RESET_B]]
    attach [$limit findITerm Q] [add_net u_loop_ctrl/max_iterations_inverted[$bit]]
    set kept [add_net u_loop_ctrl/max_copy_kept[$bit]]
    add_gate sg13g2_nand2_1 u_loop_ctrl/eco_max_copy_kept[$bit] $loop_ctrl [dict create A $hold B $copy_q Y $kept]
    set seen [add_net u_loop_ctrl/max_seen_inverted[$bit]]
    add_gate sg13g2_o21ai_1 u_loop_ctrl/eco_max_seen[$bit] $loop_ctrl \
      [dict create A1 $hold A2 [pin_net $cfg_flop Q] B1 $kept Y $seen]
    attach [$copy findITerm D] $seen
    attach [$limit findITerm D] $seen
    lappend copies $copy
    lappend limits $limit
  }
  scan_insert $early_copy $copies
  scan_insert $early_stop $limits

  # last_iteration = (iteration == max_iterations + 1)
  # From the stored inverse n of the limit, the sum is {!(n0 | n1), n0 ^ n1, n0}.
  set iteration [lmap bit {0 1 2} {$block findNet [escaped u_loop_ctrl/iteration[$bit]]}]
  if {"NULL" in $iteration} {
    utl::error FLW 994 "eco: a bit of u_loop_ctrl/iteration is missing"
  }
  lassign [lmap flop $limits {pin_net $flop Q}] limit_n0 limit_n1
  set sum_1 [add_net u_loop_ctrl/last_iteration_sum[1]]
  add_gate sg13g2_xor2_1 u_loop_ctrl/eco_last_iteration_sum[1] $loop_ctrl \
    [dict create A $limit_n0 B $limit_n1 X $sum_1]
  set sum_2 [add_net u_loop_ctrl/last_iteration_sum[2]]
  add_gate sg13g2_nor2_1 u_loop_ctrl/eco_last_iteration_sum[2] $loop_ctrl \
    [dict create A $limit_n0 B $limit_n1 Y $sum_2]
  set matches {}
  foreach bit {0 1 2} sum [list $limit_n0 $sum_1 $sum_2] {
    set match [add_net u_loop_ctrl/last_iteration_match[$bit]]
    add_gate sg13g2_xnor2_1 u_loop_ctrl/eco_last_iteration_match[$bit] $loop_ctrl \
      [dict create A [lindex $iteration $bit] B $sum Y $match]
    lappend matches $match
  }

  # The old decode, nand2(nor2(iteration[1], iteration[0]), iteration[2]) = !(iteration == 4), feeds end_burst
  # and release_own. Its net is driven by the new compare instead.
  set decode {}
  foreach iterm [loads [lindex $iteration 2]] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_nand2_1"} continue
    set low [driver [pin_net $inst [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]]
    if {$low eq "" || [[$low getMaster] getName] ne "sg13g2_nor2_1"} continue
    set inputs [lsort [list [[pin_net $low A] getName] [[pin_net $low B] getName]]]
    if {$inputs eq [lsort [lmap net [lrange $iteration 0 1] {$net getName}]]} {
      lappend decode $inst
    }
  }
  if {[llength $decode] != 1} {
    utl::error FLW 983 "eco: [llength $decode] decodes of iteration == 4"
  }
  set not_last [output_net $decode]
  [$decode findITerm Y] disconnect
  add_gate sg13g2_nand3_1 u_loop_ctrl/eco_last_iteration $loop_ctrl \
    [dict create A [lindex $matches 0] B [lindex $matches 1] C [lindex $matches 2] Y $not_last]

  # dead gates
  set dead [list $decode]
  set removed {}
  while {[llength $dead]} {
    set dead [lassign $dead inst]
    set output [output_net $inst]
    if {$output ne "NULL" && [fanout $output]} continue
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    foreach net $inputs {
      dict set ::touched [$net getName] 1
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $inputs {
      set source [driver $net]
      if {![fanout $net] && $source ne "" && ![[$source getMaster] isSequential]} {
        lappend dead $source
      }
    }
  }
  utl::info FLW 984 "eco: removed $removed"

  # each gate at the centre of what it connects to, twice so that chains of new gates settle
  foreach pass {1 2} {
    foreach inst $::added {
      if {[[$inst getMaster] isSequential] || $inst eq $input_buffer} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::added {
    if {[$inst getPlacementStatus] eq "NONE"} {
      utl::error FLW 993 "eco: [$inst getName] has nothing placed to go beside"
    }
  }
  global_connect
  utl::info FLW 985 "eco: [llength $::added] cells added, [llength $removed] removed, [dict size $::touched] nets changed"

  # Repair starts from a consistent state (EST-0104 otherwise), with the extracted parasitics on the nets that kept
  # their pins and placement estimates on the changed and new ones.
  estimate_parasitics -placement
  read_corner_spef $results/6_0_base.spef
  foreach net [$block getNets] {
    if {[dict exists $::touched [$net getName]] || ![dict exists $nets_before [$net getName]]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  file delete {*}[glob $results/6_0_base*.spef]

  # hold and electrical repair on the changed nets only, with every other net, the port nets and every start cell held
  set held {}
  foreach net [$block getNets] {
    set free [expr {[dict exists $::touched [$net getName]] && ![llength [$net getBTerms]]}]
    if {!$free && ![$net isDoNotTouch] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  summary "edited"
  repair_design -verbose
  repair_timing -hold -hold_margin 0.10 -verbose
  repair_timing -setup -setup_margin 0.10 -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }

  # The changed clock leaves are only estimated here, and the new paths read up to 0.07 ns more hold slack than
  # once routed and extracted (max_copy[1]/D: 0.14 ns, then 0.07 ns). Every endpoint of a new cell that is short of
  # 0.2 ns gets a delay cell in front of it.
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [loads $net] {
      if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] in {D SCD}} {
        dict set endpoints "[[$load getInst] getName]/[[$load getMTerm] getName]" [$net getName]
      }
    }
  }
  set short [dict create]
  dict for {pin_name net_name} $endpoints {
    set pin [get_pins $pin_name]
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {[llength $paths] && [[lindex $paths 0] slack] < 0.2e-9} {
      dict lappend short $net_name $pin
    }
  }
  set delayed 0
  dict for {net_name pins} $short {
    lassign [[[sta::sta_to_db_pin [lindex $pins 0]] getInst] getLocation] x y
    set where [list -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    if {[llength $pins] > 1} {
      lappend where -net $net_name
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins {*}$where \
      -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
    utl::info FLW 996 "eco: delay cell eco_hold_$delayed on $net_name before [lmap pin $pins {get_full_name $pin}]"
    incr delayed
  }
  summary "repaired"
  new_paths [lmap inst $::added {$inst getName}]

  # legalization into room taken from the fill, with the start cells locked
  set new_cells [lmap inst [$block getInsts] {expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst}}]
  utl::info FLW 986 "eco: [clear_fill $new_cells] fill cells taken out around [llength $new_cells] new cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set wanted [lmap inst $new_cells {$inst getLocation}]
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells point $wanted {
    lassign $point x y
    lassign [$inst getLocation] legal_x legal_y
    set shift [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
    if {$shift > 5} {
      utl::info FLW 995 "eco: [$inst getName] placed [format %.1f $shift] um from where it was put"
    }
  }
  filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

  # every net that gained or lost a pin, or reaches a new cell, loses its wires
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {[dict exists $::touched [$net getName]] || ![dict exists $nets_before [$net getName]]}]
    foreach iterm [$net getITerms] {
      if {![dict exists $cells_before [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      utl::error FLW 987 "eco: [$net getName] has no global route"
    }
    lappend rerouted [$net getName]
  }
  utl::info FLW 988 "eco: [llength $rerouted] nets to route: $rerouted"

  write_db $results/5_1_grt.odb
  write_sdc -no_timestamp $results/5_1_grt.sdc
}

if {$start <= 1} {
  route_changed

  # a wire that breaks an antenna rule gets a diode beside its gate, in room taken from the fill there
  set antenna_report $::env(REPORTS_DIR)/drt_antennas_eco.log
  set antenna_rounds 0
  while {[check_antennas -report_file $antenna_report] > 0 && $antenna_rounds < 3} {
    set report [open $antenna_report]
    set gates {}
    foreach line [split [read $report] \n] {
      if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> name]} {
        lappend gates [$block findInst $name]
      }
    }
    close $report
    utl::info FLW 998 "eco: [clear_fill $gates] fill cells taken out beside [llength $gates] gates with antenna faults"
    repair_antennas
    filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    route_changed
    incr antenna_rounds
  }
  write_db $results/5_2_route.odb
}

# Extraction rewrites the wires without the router's minimum-area patches (93,671 on release 1.0's block), so the
# database is written before it.
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_eco.spef
read_corner_spef $results/6_1_eco.spef
summary "after"

# cells added, removed, moved and resized since release 1.0
set report [open $results/eco_cells_before.txt]
set cells_before [read $report]
close $report
set cells_after [snapshot $block]
set counts [dict create logic_added {} logic_removed {} fill_added {} fill_removed {} moved {} resized {}]
dict for {name cell} $cells_after {
  set kind [expr {[lindex $cell 1] eq "CORE_SPACER" ? "fill" : "logic"}]
  if {![dict exists $cells_before $name]} {
    dict lappend counts ${kind}_added $name
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $cell 0]} {
    dict lappend counts resized $name
  }
  if {[lrange $old 2 3] ne [lrange $cell 2 3]} {
    dict lappend counts moved $name
  }
}
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    set kind [expr {[lindex $cell 1] eq "CORE_SPACER" ? "fill" : "logic"}]
    dict lappend counts ${kind}_removed $name
  }
}
dict for {key names} $counts {
  if {$key in {fill_added fill_removed}} {
    utl::info FLW 992 "eco: $key [llength $names]"
  } else {
    utl::info FLW 992 "eco: $key [llength $names] $names"
  }
}
new_paths [dict get $counts logic_added]
