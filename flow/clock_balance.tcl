# sourced after the tree is built, with the constraints read and parasitics estimated
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]

proc ::mean_latencies {} {
  set means {}
  foreach clock {core_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins corners
    dict set means $clock $corners
  }
  return $means
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::pin_latency {inst pin} {
  set vertex [lindex [[lindex [get_pins [$inst getName]/$pin] 0] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk slow]
}

# memory clock pins ahead of their capture registers
# The read path from the memory binds and its address has time to spare, so each memory clock pin is moved up the
# delay chain that the tree builder ends it on, until it leads the mean of its capture registers by 0.30 ns (slow).
set memory_lead 0.30e-9
lassign [::clock_arrival::measure core_clk] name pins corners
set capture_latency {}
dict for {pin corners} $pins {
  dict set capture_latency [get_full_name [$pin instance]] [dict get $corners slow]
}
set memory_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  if {$net ni $memory_nets} {
    lappend memory_nets $net
  }
}
foreach net $memory_nets {
  set memories {}
  set captures {}
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set memory [$iterm getInst]
    if {$memory ni $memories} {
      lappend memories $memory
      foreach pin [get_fanout -from [get_pins [$memory getName]/A_DOUT*] -endpoints_only -flat -trace_arcs enabled] {
        set capture [get_full_name [$pin instance]]
        if {[dict exists $capture_latency $capture]} {
          lappend captures [dict get $capture_latency $capture]
        }
      }
    }
  }
  if {![llength $captures]} {
    utl::error FLW 930 "clocks: no capture register found for [lmap memory $memories {$memory getName}]"
  }
  set target [expr {[tcl::mathop::+ {*}$captures] / [llength $captures] - $memory_lead}]

  # climb through buffers while the tap stays later than the target
  set tap $net
  set arrival [pin_latency [lindex $memories 0] A_CLK]
  while {1} {
    set driver [net_driver $tap]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    set upper_arrival [pin_latency $driver A]
    if {abs($upper_arrival - $target) >= abs($arrival - $target) || [llength [$upper getITerms]] > 6} break
    set tap $upper
    set arrival $upper_arrival
  }
  if {$tap eq $net} continue
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $tap
    }
  }
  utl::info FLW 931 [format "clocks: %s moved to %s, %.3f ns against captures at %.3f ns" \
    [lmap memory $memories {$memory getName}] [$tap getName] [expr {$arrival * 1e9}] [expr {($target + $memory_lead) * 1e9}]]
}

# chain buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || ![regexp {^(delay|clk)buf_} [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
estimate_parasitics -placement

# cfg_clk delayed at its root to the mean of core_clk
# The two clocks share no tree, so a chain of clock buffers after the cfg_clk port makes up the latency of the root
# gate and the deeper core tree. The chain is sized for the slow corner, where the crossings are tight.
set port_net [[$block findBTerm cfg_clk] getNet]
set root_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [[[lindex $root_loads 0] getInst] getLocation] root_x root_y
set ::cfg_chain [dict create block $block master $clock_buffer loads $root_loads x $root_x y $root_y \
  output $port_net length 0]

proc ::extend_chain {count} {
  dict with ::cfg_chain {
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master "cfg_clk_delay_$length"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $output
      set output [odb::dbNet_create $block "cfg_clk_delayed_$length"]
      [$buffer findITerm X] connect $output
      incr length
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }
  estimate_parasitics -placement
}

set before [mean_latencies]
set gap [expr {[dict get $before core_clk slow] - [dict get $before cfg_clk slow]}]
if {$gap > 0.2e-9} {
  extend_chain 10
  set trial [mean_latencies]
  set step [expr {([dict get $trial cfg_clk slow] - [dict get $before cfg_clk slow]) / 10}]
  set remaining [expr {round(($gap - 10 * $step) / $step)}]
  if {$remaining > 0} {
    extend_chain $remaining
  }
}
set after [mean_latencies]
foreach corner {slow fast} {
  utl::info FLW 932 [format "clocks: %s mean core_clk %.3f ns, cfg_clk %.3f ns before and %.3f ns after %d buffers" \
    $corner [expr {[dict get $after core_clk $corner] * 1e9}] [expr {[dict get $before cfg_clk $corner] * 1e9}] \
    [expr {[dict get $after cfg_clk $corner] * 1e9}] [dict get $::cfg_chain length]]
}
