# antennas that routing leaves get diodes in the place of fill, and the changed nets are routed again
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  remove_fillers
  repair_antennas
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)
  detailed_route {*}$::all_args
  incr antenna_rounds
}
