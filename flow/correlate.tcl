# Times one database against one set of parasitics at one corner or at the flow's two corners, and lists the worst
# endpoints, so that the flow's figures and sign-off's can be put side by side.
# env: CORR_ODB, CORR_SPEF (with %s in place of the corner for one file a corner), CORR_SDC,
#      CORR_CORNERS ("slow", "fast" or "slow fast"), CORR_OUT (file for the list),
#      CORR_SPEF_PER_CORNER (1: read the SPEF with -corner for each corner), CORR_PATHS (file for full paths, optional)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set corners $::env(CORR_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_[dict get $views $corner].lib
  }
}
read_db $::env(CORR_ODB)
if {[info exists ::env(CORR_SPEF_PER_CORNER)] && $::env(CORR_SPEF_PER_CORNER)} {
  foreach corner $corners { read_spef -corner $corner [string map [list %s $corner] $::env(CORR_SPEF)] }
} else {
  read_spef $::env(CORR_SPEF)
}
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
set out [open $::env(CORR_OUT) w]
foreach corner $corners {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $out [format "%s\t%s\t%s\t%.4f" $corner $kind [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
    }
  }
}
close $out
if {[info exists ::env(CORR_PATHS)]} {
  set rpt $::env(CORR_PATHS)
  foreach corner $corners {
    report_checks -corner $corner -path_delay max -fields {cap slew} -digits 4 -format full_clock_expanded >> $rpt
  }
}
