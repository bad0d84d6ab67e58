source $::env(SCRIPTS_DIR)/util.tcl

# one mode of sign-off's timing at its three corners, on a routed database and its extracted SPEF
set ::env(CORNERS) "slow typ fast"
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
source $::env(PROJECT_ROOT)/flow/parasitics.tcl

# the SPEF is scaled beside a copy of its own, so that a read-only result folder stays untouched
set spef $::env(RESULTS_DIR)/timing_$::env(TIMING_LABEL).spef
file copy -force $::env(TIMING_SPEF) $spef
read_corner_spef $spef

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(TIMING_MODE).sdc
set_propagated_clock [all_clocks]

foreach line [split [corner_slacks] \n] {
  puts "timing $::env(TIMING_LABEL) $::env(TIMING_MODE) $line"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
