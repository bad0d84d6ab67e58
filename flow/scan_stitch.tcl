set block [ord::get_db_block]
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]

# clock domains, from each clock port through buffers and clock gates to its flops
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
      lappend sinks $inst
    } elseif {[string match sg13g2_buf_* $master] || ([string match sg13g2_*lgcp_* $master] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {![[$inst getMaster] isBlock] && ![string match sg13g2_*lgcp_* $master]} {
      utl::error FLW 910 "scan: clock reaches $pin of [$inst getName] ($master), which the stitching does not handle"
    }
  }
  return $sinks
}

set domains [dict create]
foreach clock {cfg_clk core_clk} {
  dict set domains $clock [clock_sinks [[$block findBTerm $clock] getNet]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced [expr {[llength [dict get $domains cfg_clk]] + [llength [dict get $domains core_clk]]}]
if {$traced != $scan_flops} {
  utl::error FLW 911 "scan: $traced of $scan_flops scan flops traced to a clock port"
}

# order by location in rows of 30 um, alternately west to east and east to west
proc serpentine {insts} {
  set row_height [ord::microns_to_dbu 30]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# chain 0 holds the cfg_clk flops, chains 1 to 7 the core_clk flops in equal parts
set chains [list [serpentine [dict get $domains cfg_clk]]]
set core [serpentine [dict get $domains core_clk]]
set remaining [llength $core]
for {set chain 1} {$chain <= 7} {incr chain} {
  set length [expr {($remaining + 7 - $chain) / (8 - $chain)}]
  lappend chains [lrange $core 0 [expr {$length - 1}]]
  set core [lrange $core $length end]
  incr remaining -$length
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc is_first_stage {inst} {
  set name [$inst getName]
  return [expr {[string match *reset_sync.stage_1* $name] || [string match *reset_level.stage_1* $name]}]
}

# a new buffer at the port, inside the core
proc port_buffer {block scan_buffer name point} {
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}]
  set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  set buffer [odb::dbInst_create $block $scan_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

set first_stages 0
foreach inst [$block getInsts] {
  incr first_stages [is_first_stage $inst]
}
if {$first_stages == 0} {
  utl::error FLW 912 "scan: no reset synchronizer first stage found by name"
}

for {set chain 0} {$chain < 8} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[llength $members] < 2} {
    utl::error FLW 913 "scan: chain $chain has [llength $members] flops"
  }

  # start at the end nearer scan_in, and never end on a synchronizer's first stage
  set start [port_location $scan_in]
  if {[distance [lindex $members end] $start] < [distance [lindex $members 0] $start]} {
    set members [lreverse $members]
  }
  set last [llength $members]
  while {[is_first_stage [lindex $members [incr last -1]]]} {}
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lset chains $chain $members

  # scan_in through its own buffer
  set in_net [$scan_in getNet]
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set data [output_net $block [[lindex $loads 0] getInst] X]
  } elseif {[llength $loads] == 0} {
    set buffer [port_buffer $block $scan_buffer "scan_in_${chain}_buffer" $start]
    [$buffer findITerm A] connect $in_net
    set data [output_net $block $buffer X]
  } else {
    utl::error FLW 914 "scan: scan_in\[$chain\] already drives logic"
  }

  foreach inst $members {
    set shift_in [$inst findITerm SCD]
    if {[$shift_in getNet] ne "NULL"} {
      utl::error FLW 915 "scan: [$inst getName] is already stitched"
    }
    $shift_in connect $data
    set data [output_net $block $inst Q]
  }

  # scan_out through a buffer, in place of the constant that the RTL ties it to
  set out_net [$scan_out getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [port_buffer $block $scan_buffer "scan_out_${chain}_buffer" [port_location $scan_out]]
    [$buffer findITerm X] connect $out_net
    set driver [$buffer findITerm X]
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $data
}

# tie cells that now drive nothing go
foreach tie [$block getInsts] {
  if {![string match sg13g2_tie* [[$tie getMaster] getName]]} continue
  set output [lindex [$tie getITerms] [lsearch -exact [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# scan_mode through its own buffer again
# Timing-driven global placement starts with remove_buffers, which takes away the buffer that the floorplan step gave
# scan_mode, and the port buffering skips the port because of its case analysis.
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_loads [lmap iterm [$mode_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set mode_buffered [expr {[llength $mode_loads] == 1
  && [string match sg13g2_buf_* [[[[lindex $mode_loads 0] getInst] getMaster] getName]]}]
if {!$mode_buffered} {
  set buffer [port_buffer $block $scan_buffer scan_mode_buffer [port_location [$block findBTerm scan_mode]]]
  set buffered [output_net $block $buffer X]
  foreach iterm $mode_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $mode_net
  utl::info FLW 917 "scan: scan_mode buffered again for [llength $mode_loads] loads"
}

set lengths [lmap members $chains {llength $members}]
utl::info FLW 916 "scan: eight chains of $lengths flops"

# supplies for the new buffers
global_connect
