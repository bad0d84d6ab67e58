set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# one corner's views, as sign-off loads them
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set memory_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_[dict get $memory_corners $corner].lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $views/askeaton_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The Makefile sets TIMING_VIEWS for the timing models, which drops the driving cell from the functional SDC: the
# model would count it into every arc. The model also sets the outputs' loads aside, but the parasitics keep them in
# each net's reduced model, where they would be counted twice, in the clock-to-output and again at the chip. The
# parasitics are therefore read again without the loads.
if {[info exists ::env(TIMING_VIEWS)]} {
  set_load 0 [all_outputs]
  read_spef $views/askeaton_$corner.spef
  write_timing_model -library_name askeaton_$corner -cell_name askeaton $views/askeaton_$corner.lib
} else {
  write_sdc -no_timestamp -digits 4 $views/askeaton_$mode.sdc
}
