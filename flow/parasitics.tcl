# Sign-off extracts the slow corner at the kit's largest wire capacitance and the fast corner at its smallest (its
# SPEF files give C_UNIT 1.12 PF and 0.88 PF), while the platform's wire figures and the flow's extraction are
# nominal. Read with nominal capacitance at both corners, the flow timed the slowest paths 0.28 ns faster than sign-off
# (run 11), so the estimates and the extracted parasitics are scaled per corner here.
set ::rc_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc ::corner_cap_scale {corner} {
  if {[dict exists $::rc_cap_scale $corner]} {
    return [dict get $::rc_cap_scale $corner]
  }
  utl::error FLW 950 "no capacitance scale for corner $corner"
}

# reads one extracted SPEF at every corner with that corner's capacitance scale
proc ::read_corner_spef {spef} {
  set source [open $spef]
  set text [read $source]
  close $source
  foreach corner [sta::scenes] {
    set scale [corner_cap_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      utl::error FLW 951 "$spef has no *C_UNIT 1 PF line"
    }
    set path [file rootname $spef]_$corner.spef
    set target [open $path w]
    puts -nonewline $target $scaled
    close $target
    read_spef -corner $corner $path
  }
}

# the platform's layer figures, with each corner's capacitance scale
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $platform_rc] \n] {
  if {[regexp {^\s*(set_layer_rc\s+-layer\s+\S+|set_wire_rc\s+-\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
         -> target resistance capacitance]} {
    foreach corner [sta::scenes] {
      {*}$target -corner $corner -resistance $resistance \
        -capacitance [expr {$capacitance * [corner_cap_scale $corner]}]
    }
  }
}
close $platform_rc

# The platform gives vias a tenth of the technology LEF's resistance, which sign-off's extraction keeps. Only the
# estimates read these figures.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
    set cut 0
  }
}
close $tech_lef

# worst slack and endpoints below zero at each corner, setup and hold
proc ::corner_slacks {} {
  set lines {}
  foreach corner [sta::scenes] {
    foreach {kind delay} {setup max hold min} {
      set worst inf
      foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set worst [expr {min($worst, [$path slack])}]
      }
      set misses [llength [find_timing_paths -corner $corner -path_delay $delay -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0.0]]
      lappend lines [format "%s %s worst %.3f ns, %d endpoints below zero" $corner $kind [expr {$worst * 1e9}] $misses]
    }
  }
  return [join $lines \n]
}
