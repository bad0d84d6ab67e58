# every supply net reaches the block pins and the memories, cells are checked once they sit in rows
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    utl::error FLW 907 "grid: $net is not connected"
  }
}
