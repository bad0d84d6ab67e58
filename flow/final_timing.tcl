# The stock report reads the SPEF once, with nominal capacitance at both corners; the figures below are timed as
# sign-off times them.
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
read_corner_spef $::env(RESULTS_DIR)/6_final.spef
set report [open $::env(REPORTS_DIR)/6_finish_corners.rpt w]
puts $report [corner_slacks]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_finish_corners.rpt]
