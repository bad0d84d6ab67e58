# edits of a routed block

# pins with an extracted slew or capacitance miss
proc ::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
# The pin is looked up among its instance's pins, because a bus pin of a memory (S.u_ram/A_DOUT[15]) is not found
# by its name in either form.
proc ::pin_by_name {name} {
  set slash [string last / $name]
  set cell [get_cells -quiet [string map {[ {\[} ] {\]}} [string range $name 0 [expr {$slash - 1}]]]]
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_full_name $pin] eq $name} {
      return $pin
    }
  }
  return ""
}

# fill within 10 um and two rows of each cell
proc ::clear_fill {cells} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set margin [ord::microns_to_dbu 10]
  set windows {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $margin}] [expr {$y - 2 * $row_height}] \
      [expr {$x + [[$inst getMaster] getWidth] + $margin}] [expr {$y + 3 * $row_height}]]
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Detailed routing of the unrouted nets along their guides, while the other nets keep their wires. A pin without
# an access point (DRT-1231) on a net that was not touched is cured by taking that net's wires too.
proc ::route_changed {} {
  set block [ord::get_db_block]

  # The router reads the tapered vias of the clock trunks' non-default rule as spacing faults, and once routed 380
  # nets across the die again. The trunks keep their wires, so they drop the rule while the changed nets are routed.
  set trunks {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      lappend trunks $net $rule
      $net setNonDefaultRule NULL
    }
  }
  utl::info FLW 997 "eco: [expr {[llength $trunks] / 2}] routed nets leave their non-default rule for detailed routing"

  set attempt 0
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
                   -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1} message]} {
    incr attempt
    if {$attempt > 3 || ![regexp {DRT-1231} $message]} {
      utl::error FLW 989 "eco: detailed routing failed: $message"
    }
    set names {}
    foreach word [regexp -all -inline {\S+} $message] {
      set inst_pin [split [string trim $word ".,;:'\""] /]
      if {[llength $inst_pin] < 2} continue
      set inst [$block findInst [join [lrange $inst_pin 0 end-1] /]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [lindex $inst_pin end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend names [$net getName]
    }
    if {![llength $names]} {
      utl::error FLW 990 "eco: no net found in $message"
    }
    utl::warn FLW 991 "eco: DRT-1231, wires of $names taken and routing run again"
  }

  foreach {net rule} $trunks {
    $net setNonDefaultRule $rule
  }
}
