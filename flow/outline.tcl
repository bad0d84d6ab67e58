source $::env(PLAN_TCL)
set ::env(DIE_AREA) $::plan_die_area
set ::env(CORE_AREA) $::plan_core_area
