source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)

# clocks propagated from the clock tree stage on
if {[regexp {^[456]_} $::env(CHECK_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "corner %-4s setup wns %7.3f tns %9.2f, hold wns %7.3f tns %9.2f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# worst setup slack by the units of start and end, with the number of failing endpoints
proc unit {pin} {
  regexp {^([^/.]+)} [get_full_name $pin] -> head
  return $head
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set key "[unit [get_property $path startpoint]] -> [unit [get_property $path endpoint]]"
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $groups $key] worst failing endpoint
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  dict set groups $key [list $worst $failing $endpoint]
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
puts [format "%-36s %8s %7s  %s" group slack failing "worst endpoint"]
foreach row [lrange [lsort -real -index 1 $rows] 0 9] {
  lassign $row key slack failing endpoint
  puts [format "%-36s %8.3f %7d  %s" $key $slack $failing $endpoint]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -corner slow
