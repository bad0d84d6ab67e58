source $::env(PLAN_TCL)
set block [ord::get_db_block]

# every port planned, and nothing planned that is not a port
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set planned [dict keys $::plan_pins]
foreach port $ports {
  if {$port ni $planned} {
    utl::error FLW 902 "pins: port $port has no place in the plan"
  }
}
foreach name $planned {
  if {$name ni $ports} {
    utl::error FLW 903 "pins: planned pin $name is no port"
  }
}

dict for {name pin} $::plan_pins {
  if {[dict get $pin edge] in {north south}} {
    set size {0.20 1.00}
  } else {
    set size {1.00 0.20}
  }
  place_pin -pin_name $name -layer [dict get $pin layer] -location [list [dict get $pin x] [dict get $pin y]] \
    -pin_size $size -force_to_die_boundary
}
