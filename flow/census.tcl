# Timing census of a database at the slow corner, in the func mode or CENSUS_MODE: every setup endpoint sorted into
# path classes, with the count below CENSUS_SLACK_NS (default 0) and the worst path of each class, and the worst slack
# of the register-to-register crossings between core_clk and cfg_clk in both directions. Parasitics are the
# placement's estimate, or CENSUS_SPEF (slow corner) on a routed database; clocks are propagated once the tree is
# built. CENSUS_OUT gets a table of the endpoints below the limit.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)

if {[regexp {^[456]_} $::env(CHECK_ODB)]} {
  set ::clock_tree_built 1
}
set mode func
if {[info exists ::env(CENSUS_MODE)]} {
  set mode $::env(CENSUS_MODE)
}
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CENSUS_SPEF)]} {
  read_spef -corner slow $::env(CENSUS_SPEF)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set limit 0.0
if {[info exists ::env(CENSUS_SLACK_NS)]} {
  set limit $::env(CENSUS_SLACK_NS)
}

puts [format "census of %s: mode %s, core_clk %.3f ns, corner slow, clocks %s, parasitics %s" $::env(CHECK_ODB) \
  $mode [get_property [get_clocks core_clk] period] [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] \
  $parasitics]
puts [format "setup wns %.3f ns, tns %.2f ns" [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_property $clock name]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc is_memory {pin} {
  return [string match RM_IHPSG13_* [get_property [$pin instance] ref_name]]
}

# the class of an endpoint's worst path, the first that matches in this order
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [clock_name [get_property $path startpoint_clock]]
  set capture [clock_name [get_property $path endpoint_clock]]
  set name [get_full_name $end]
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  if {[is_memory $start]} {
    return memory_read
  }
  if {[is_memory $end]} {
    return memory_input
  }
  if {$launch ne $capture} {
    return crossing
  }
  if {$capture eq "cfg_clk"} {
    return cfg_clk
  }
  if {[string match *u_acs.* $name] || [string match u_det_top/u_forward.* $name]} {
    return acs
  }
  if {[string match u_dec_top/* $name]} {
    return decoder
  }
  if {[regexp {^(S|P[0-9]|E[0-9])\.} $name]} {
    return memory_control
  }
  if {[regexp {^u_det_top/u_([a-z_]+)} $name -> part]} {
    return detector_$part
  }
  regexp {^([^/.]+)} $name -> head
  return other_$head
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -corner slow]
set classes [dict create]
set below 0
set file [open $::env(CENSUS_OUT) w]
puts $file "class\tslack_ns\tendpoint\tstartpoint\tlaunch\tcapture"
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $endpoint $startpoint 0.0]
  }
  lassign [dict get $classes $class] count worst worst_end worst_start tns
  if {$slack < $limit} {
    incr below
    incr count
    puts $file [join [list $class [format %.3f $slack] $endpoint $startpoint \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]] "\t"]
  }
  set tns [expr {$tns + min($slack, 0.0)}]
  if {$slack < $worst} {
    set worst $slack
    set worst_end $endpoint
    set worst_start $startpoint
  }
  dict set classes $class [list $count $worst $worst_end $worst_start $tns]
}
close $file

puts [format "endpoints: %d, below %.3f ns: %d" [llength $paths] $limit $below]
puts [format "%-22s %6s %8s %9s  %s" class below worst tns "worst path (start -> end)"]
set rows {}
dict for {class value} $classes {
  lappend rows [list $class {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
  lassign $row class count worst end start tns
  puts [format "%-22s %6d %8.3f %9.2f  %s -> %s" $class $count $worst $tns $start $end]
}

# register-to-register crossings, whatever their slack
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set crossing [find_timing_paths -path_delay max -from [all_registers -clock $launch -clock_pins] \
    -to [all_registers -clock $capture -data_pins] -group_path_count 1 -corner slow]
  if {[llength $crossing] == 0} {
    error "census: no path from $launch to $capture"
  }
  set path [lindex $crossing 0]
  puts [format "crossing %s -> %s: worst setup slack %.3f ns, %s -> %s" $launch $capture \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
