# the port nets were kept from repair until now, and diodes may join them
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# antenna repair in place of the stock step, whose placement check stopped on a padding report at P3.u_ram
repair_antennas -iterations 5
detailed_placement
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
