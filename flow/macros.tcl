source $::env(PLAN_TCL)
set block [ord::get_db_block]

# memories found by master and name, each placed where the plan puts it
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![dict exists $::plan_macros $name]} {
    utl::error FLW 904 "macros: $name ([$master getName]) has no place in the plan"
  }
  set plan [dict get $::plan_macros $name]
  if {[$master getName] ne [dict get $plan master]} {
    utl::error FLW 905 "macros: $name is a [$master getName], the plan expects [dict get $plan master]"
  }
  place_macro -macro_name $name -location [list [dict get $plan x] [dict get $plan y]] \
    -orientation [dict get $plan orient] -exact
  lappend placed $name
}
foreach name [dict keys $::plan_macros] {
  if {$name ni $placed} {
    utl::error FLW 906 "macros: planned memory $name is not in the netlist"
  }
}

# pin channels take buffers only
foreach box $::plan_soft_blockages {
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}
