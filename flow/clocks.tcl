source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# register latencies by clock and corner, as sign-off measures them
set latency [dict create]
set means [dict create]
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] name pins mean
  dict set means $clock $mean
  dict for {pin corners} $pins {
    dict set latency [get_full_name [$pin instance]] $clock $corners
  }
  dict for {corner value} $mean {
    set times [lmap corners [dict values $pins] {dict get $corners $corner}]
    puts [format "clock %-8s %-5s registers %5d  min %s  mean %s  max %s" $clock $corner [llength $times] \
      [ns [tcl::mathfunc::min {*}$times]] [ns $value] [ns [tcl::mathfunc::max {*}$times]]]
  }
}

# registers on port paths against their clock's mean
set groups {
  smp_in {smp_valid smp_last smp_data[*]}
  smp_out {smp_ready}
  dec_in {dec_ready}
  dec_out {dec_valid dec_last dec_data[*]}
  axi_in {s_axi_*}
  axi_out {s_axi_* irq}
}
set port_limit 0.5e-9
set port_failures 0
dict for {group patterns} $groups {
  set direction [expr {[string match *_in $group] ? "input" : "output"}]
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {$direction eq "input"} {
    set ends [get_fanout -from $ports -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $ports -startpoints_only -flat -trace_arcs enabled]
  }
  set worst [dict create]
  set count 0
  foreach pin $ends {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $latency $inst]} continue
    incr count
    dict for {clock corners} [dict get $latency $inst] {
      dict for {corner value} $corners {
        set offset [expr {$value - [dict get $means $clock $corner]}]
        if {![dict exists $worst $clock $corner] || abs($offset) > abs([dict get $worst $clock $corner])} {
          dict set worst $clock $corner $offset
        }
      }
    }
  }
  dict for {clock corners} $worst {
    dict for {corner offset} $corners {
      set mark [expr {abs($offset) > $port_limit ? "FAIL" : "ok"}]
      if {$mark eq "FAIL"} {
        incr port_failures
      }
      puts [format "ports %-8s %4d registers  %-8s %-5s worst offset from mean %7s  %s" $group $count $clock $corner \
        [ns $offset] $mark]
    }
  }
}

# memory clock pins against their capture registers
foreach inst [get_cells *.u_ram] {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/A_CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]
  set captures {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat -trace_arcs enabled] {
    set capture [get_full_name [$pin instance]]
    if {[dict exists $latency $capture core_clk]} {
      lappend captures [dict get $latency $capture core_clk]
    }
  }
  set line [format "memory %-10s %3d capture registers" $name [llength $captures]]
  dict for {corner value} [dict get $arrival core_clk] {
    set times [lmap corners $captures {dict get $corners $corner}]
    if {![llength $times]} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    append line [format "  %s pin %s, captures %s (ahead %s)" $corner [ns $value] [ns $mean] [ns [expr {$mean - $value}]]]
  }
  foreach {label direction check} {read -from max "input setup" -to max "input hold" -to min} {
    set path [lindex [find_timing_paths $direction [get_pins $name/*] -path_delay $check] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    append line ", $label $slack"
  }
  puts $line
}

# paths between the clocks
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check] 0]
    if {$path eq ""} {
      puts [format "crossing %s to %s, %s: no path" $launch $capture $check]
      continue
    }
    puts [format "crossing %s to %s, %s slack %.3f at %s" $launch $capture $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# fanout on the clock nets
set widest 0
foreach pin [sta::all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set widest [expr {max($widest, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
  }
}
puts "clock leaf nets: largest fanout $widest"
puts "ports: $port_failures corner results beyond [ns $port_limit] ns"
