# the port nets were kept from repair until now, and diodes may join them
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# scan inputs that hold repair leaves short
# Hold repair at global route can stop (RSZ-0064) on the scan input of a decoder slot register whose clock comes
# behind a long tree wire, far later than its scan predecessor's. Each scan input still short of hold gets a delay
# cell of its own beside its register, and the changed nets are routed again.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
estimate_parasitics -global_routing
global_route -start_incremental
set delayed 0
set serial 0
foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ne "SCD"} continue
  set shift_in [sta::sta_to_db_pin $pin]
  set register [$shift_in getInst]
  # the repair stage of the routed block runs this again, past the cells of global route
  while {[$block findInst "scan_hold_$serial"] ne "NULL" || [$block findNet "scan_hold_net_$serial"] ne "NULL"} {
    incr serial
  }
  set delay [odb::dbInst_create $block $delay_cell "scan_hold_$serial"]
  $delay setLocation {*}[$register getLocation]
  $delay setPlacementStatus PLACED
  set scan_net [$shift_in getNet]
  set delayed_net [odb::dbNet_create $block "scan_hold_net_$serial"]
  $shift_in disconnect
  $shift_in connect $delayed_net
  [$delay findITerm A] connect $scan_net
  [$delay findITerm X] connect $delayed_net
  incr delayed
}
utl::info FLW 960 "grt: $delayed scan inputs short of hold delayed"
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antenna repair in place of the stock step, whose placement check stopped on a padding report at P3.u_ram
# A clock tree held as built (release 1.2) takes diodes too, so its nets are let go for the repair and held again.
set held [lmap net [$block getNets] {expr {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $held {
  $net setDoNotTouch 0
}
repair_antennas -iterations 5
foreach net $held {
  $net setDoNotTouch 1
}
detailed_placement
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
