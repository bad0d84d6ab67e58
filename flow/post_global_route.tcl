# antenna repair in place of the stock step, whose placement check stopped on a padding report at P3.u_ram
repair_antennas -iterations 5
detailed_placement
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
