source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# memories fixed, inside the core, upright or mirrored, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "$name is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 16} {
  lappend failures "[expr {[llength $boxes] / 2}] memories, not 8"
}

# supply pins of every cell and memory on their nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}

# the mode's constraints as sign-off reads them, with every name matched and every endpoint constrained
set mode $::env(CHECK_MODE)
unset -nocomplain ::env(SCAN_EN_FREE)
sta::redirect_string_begin
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
set messages [sta::redirect_string_end]
foreach line [split [string trim $messages] "\n"] {
  if {$line ne ""} {
    lappend failures "$mode.sdc: $line"
  }
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  lappend failures "$mode: check_setup\n$messages"
}

# every input has a delay
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  lappend failures "$mode: check_setup\n$messages"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "checks: [llength $failures] failures on $::env(CHECK_ODB) in mode $mode"
}
puts "checks: $::env(CHECK_ODB) passes in mode $mode"
