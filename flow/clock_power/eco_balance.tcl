# Clock balance of the routed block, with its extracted parasitics (release 1.2, sourced by flow/eco.tcl)
# The tree stage balances core_clk with placement estimates. Routing then moved its registers apart: 0.507 ns at the
# tree stage, 0.831 ns on the final database of run 21, with the latest registers behind delay cells of the ungated
# subtree and the earliest in gated branches whose 500 um wires the estimates had read slow. Each round here measures
# core_clk at the slow corner with the extraction as edited so far. Each delay cell with a single load in front of
# registers later than the window is taken out, top down, where everything below it stays no earlier than the
# earliest register; if the registers still spread over the window, delay cells go in front of the earliest points.
# Subtrees with a memory clock pin or a cfg_clk register are left alone, so the memory leads and the cfg_clk balance
# of the tree stage stay. The figures printed after each round's edits are the step model's forecast, and those after
# the extraction is read again are the timer's; sign-off and `make clocks` measure the final database.
set block [ord::get_db_block]
set window [expr {$::env(ECO_CLOCK_WINDOW_NS) * 1e-9}]

proc ::eco_clock_latencies {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set latency [dict create]
  dict for {pin corners} $pins {
    dict set latency [get_full_name [$pin instance]] [dict get $corners slow]
  }
  return $latency
}

proc ::eco_clock_arrival {name} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] end] rise 1]
  if {![dict exists $found core_clk slow]} {
    utl::error FLW 952 "eco clock balance: no core_clk arrival at $name"
  }
  return [dict get $found core_clk slow]
}

# the input and output pin of a tree cell, or nothing for a cell that is no part of the tree
proc ::eco_tree_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *gcp* $master]} {
    return {CLK GCLK}
  }
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
      return {A X}
    }
  }
  return {}
}

# what hangs below a tree cell: {registers memories others}
proc ::eco_below {inst} {
  set registers {}
  set memories 0
  set others 0
  lassign [eco_tree_pins $inst] input output
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return [list {} 0 0]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[llength [eco_tree_pins $load]]} {
      lassign [eco_below $load] r m o
      lappend registers {*}$r
      incr memories $m
      incr others $o
    } elseif {[[$load getMaster] isBlock]} {
      incr memories
    } else {
      set name [string map {\\ {}} [$load getName]]
      if {[dict exists $::eco_latency $name]} {
        lappend registers $name
      } else {
        incr others
      }
    }
  }
  return [list $registers $memories $others]
}

# tree cells in the order of their input arrival, the root first
proc ::eco_tree_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins [eco_tree_pins $inst]
    if {![llength $pins]} continue
    set found [::clock_arrival::at_vertex \
                 [lindex [[get_pins [$inst getName]/[lindex $pins 0]] vertices] end] rise 1]
    if {![dict exists $found core_clk slow]} continue
    lappend cells [list $inst [dict get $found core_clk slow]]
  }
  return [lmap pair [lsort -real -index 1 $cells] {lindex $pair 0}]
}

# the arrival at a load of the tree: a tree cell's input, or a register's latency
proc ::eco_load_arrival {iterm} {
  set inst [$iterm getInst]
  set pins [eco_tree_pins $inst]
  if {[llength $pins]} {
    return [eco_clock_arrival [$inst getName]/[lindex $pins 0]]
  }
  return [dict get $::eco_latency [string map {\\ {}} [$inst getName]]]
}

proc ::eco_spread {} {
  set times [dict values $::eco_latency]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# The repairs that follow need parasitics without a pending change (EST-0104). Every net is estimated again, and the
# extraction is read once more, edited as the tree was: a net that lost a delay cell reaches the cell's load in its
# place, and a net that gained one reaches the new cell in the point's place, each at the same spot; the nets of the
# cells taken out are dropped, and the new cells' short nets keep their estimates.
proc ::eco_spef_edit {source target renamed dropped} {
  set wanted [dict create]
  foreach item $renamed {
    lassign $item net old_inst old_pin new_inst new_pin master
    dict set wanted $net 1
    dict set wanted $old_inst 1
    dict set wanted $new_inst 1
  }
  foreach net $dropped {
    dict set wanted $net 1
  }
  set input [open $source]
  set output [open $target w]
  set ids [dict create]
  set section ""
  set current ""
  while {[gets $input line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*\d+) (\S+)$} $line -> id name]} {
      set name [string map {\\ {}} $name]
      if {[dict exists $wanted $name]} {
        dict set ids $name $id
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> id]} {
      if {$section eq "map"} {
        # each name's reference in the nets: its id, or for a new cell its name
        set refs [dict create]
        dict for {name unused} $wanted {
          dict set refs $name [expr {[dict exists $ids $name] ? [dict get $ids $name] : $name}]
        }
        set edits [dict create]
        foreach item $renamed {
          lassign $item net old_inst old_pin new_inst new_pin master
          if {![dict exists $ids $net] || (![dict exists $ids $old_inst] && ![string match clkeco_* $old_inst])} {
            utl::error FLW 957 "eco clock balance: $net or $old_inst not found in $source"
          }
          dict lappend edits [dict get $ids $net] [list [dict get $refs $old_inst]:$old_pin \
                                                   [dict get $refs $new_inst]:$new_pin $master]
        }
        set drops [dict create]
        foreach net $dropped {
          if {![dict exists $ids $net]} {
            utl::error FLW 959 "eco clock balance: $net not found in $source"
          }
          dict set drops [dict get $ids $net] 1
        }
        set applied 0
      }
      set section nets
      set current $id
    }
    if {$section eq "nets" && $current ne ""} {
      if {[dict exists $drops $current]} {
        if {$line eq "*END"} {
          set current ""
        }
        continue
      }
      if {[dict exists $edits $current]} {
        foreach edit [dict get $edits $current] {
          lassign $edit old new master
          set quoted [string map {* \\* . \\. [ \\[ ] \\]} $old]
          if {[regexp "^\\*I $quoted I " $line]} {
            set line "*I $new I *D $master"
            incr applied
          } else {
            regsub -all "$quoted\(?=\\s|\$\)" $line $new line
          }
        }
      }
      if {$line eq "*END"} {
        set current ""
      }
    }
    puts $output $line
  }
  close $input
  close $output
  if {$applied != [llength $renamed]} {
    utl::error FLW 962 "eco clock balance: [llength $renamed] pins renamed, $applied of them found in $source"
  }
}
set ::eco_renamed {}
set ::eco_dropped {}
# the held tree lets go while it is edited, and is held again below
set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] eq "CLOCK"} {
    lappend held [$net getName]
    $net setDoNotTouch 0
  }
}

set count 0
# rounds: each measures the tree with the extraction as edited so far, and edits it again
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  set ::eco_latency [eco_clock_latencies]
  lassign [eco_spread] earliest latest mean
  utl::info FLW 953 [format "eco clock balance: round %d, core_clk %.3f to %.3f ns, mean %.3f ns, window %.3f ns" \
    $round [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}] [expr {$window * 1e9}]]
  if {$latest - $earliest <= $window} break
  # each delay cell's step as built: its arrival at the output less that at the input, and the driver's wire to the
  # next pin, less 0.01 ns for the larger pin that its driver then sees
  set cells [eco_tree_cells]
  set steps [dict create]
  foreach inst $cells {
    if {![string match clkdly_* [$inst getName]] || [string match sg13g2_buf_16 [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    dict lappend steps [[$inst getMaster] getName] \
      [expr {[eco_clock_arrival $name/X] - [eco_clock_arrival $name/A]}]
  }
  set removed 0
  if {$latest - $earliest > $window} {
    foreach inst $cells {
      if {![string match clkdly_* [$inst getName]]} continue
      lassign [eco_below $inst] names memories others
      if {![llength $names] || $memories || $others} continue
      set times [lmap name $names {dict get $::eco_latency $name}]
      set name [$inst getName]
      set output [[$inst findITerm X] getNet]
      set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} continue
      set arrivals [lmap iterm $loads {eco_load_arrival $iterm}]
      set step [expr {[tcl::mathfunc::min {*}$arrivals] - [eco_clock_arrival $name/A] - 0.01e-9}]
      if {[tcl::mathfunc::max {*}$times] <= $earliest + $window
          || [tcl::mathfunc::min {*}$times] - $step < $earliest} continue
      set input [[$inst findITerm A] getNet]
      set load [lindex $loads 0]
      lappend ::eco_renamed [list [string map {\\ {}} [$input getName]] $name A \
                               [string map {\\ {}} [[$load getInst] getName]] [[$load getMTerm] getName] \
                               [[[$load getInst] getMaster] getName]]
      lappend ::eco_dropped [$output getName]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      utl::info FLW 954 [format "eco clock balance: %s (%s) taken out, %d registers %.3f ns earlier" $name \
        [[$inst getMaster] getName] [llength $names] [expr {$step * 1e9}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach name $names {
        dict set ::eco_latency $name [expr {[dict get $::eco_latency $name] - $step}]
      }
      incr removed
    }
  }
  lassign [eco_spread] earliest latest mean

  # delay cells in front of the earliest points, with the median step of each kind of delay cell in this block
  set ladder {}
  foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
    if {[dict exists $steps $master]} {
      set values [lsort -real [dict get $steps $master]]
      lappend ladder $master [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  set inserted 0
  if {$latest - $earliest > $window} {
    set lowest [expr {$latest - $window}]
    foreach inst [eco_tree_cells] {
      if {[$inst getName] eq "u_core_clock_gate.u_icg"} continue
      lassign [eco_below $inst] names memories others
      if {![llength $names] || $memories || $others} continue
      set times [lmap name $names {dict get $::eco_latency $name}]
      set need [expr {$lowest - [tcl::mathfunc::min {*}$times]}]
      set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
      set shift [expr {min($need, $room)}]
      set masters {}
      set added 0.0
      foreach {master step} $ladder {
        while {$shift - $added >= $step} {
          lappend masters $master
          set added [expr {$added + $step}]
        }
      }
      # A point still below the window by less than the smallest step takes one more, where that leaves its latest
      # register no later than the latest point. Without it a small group of early registers stays out of the window.
      if {[llength $ladder] && $need - $added > 0 && $added + [lindex $ladder end] <= $room} {
        lappend masters [lindex $ladder end-1]
        set added [expr {$added + [lindex $ladder end]}]
      }
      if {![llength $masters]} continue
      set iterm [$inst findITerm [lindex [eco_tree_pins $inst] 0]]
      set feed [$iterm getNet]
      # a net of an earlier round's new cells has no extraction to edit
      if {![string match clkeco_net_* [$feed getName]]} {
        # the extraction's names carry no escapes
        lappend ::eco_renamed [list [string map {\\ {}} [$feed getName]] [string map {\\ {}} [$inst getName]] \
                                 [[$iterm getMTerm] getName] "clkeco_$count" A [lindex $masters 0]]
      }
      lassign [$inst getLocation] x y
      foreach master $masters {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkeco_$count"]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $feed
        set feed [odb::dbNet_create $block "clkeco_net_$count"]
        $feed setSigType CLOCK
        lappend held [$feed getName]
        [$cell findITerm X] connect $feed
        incr count
      }
      $iterm disconnect
      $iterm connect $feed
      foreach name $names {
        dict set ::eco_latency $name [expr {[dict get $::eco_latency $name] + $added}]
      }
      utl::info FLW 955 [format "eco clock balance: %d delay cells in front of %s, %d registers %.3f ns later" \
        [llength $masters] [$inst getName] [llength $names] [expr {$added * 1e9}]]
      incr inserted
    }
  }

  lassign [eco_spread] earliest latest mean
  utl::info FLW 956 [format "eco clock balance: %d delay cells taken out, %d points delayed; forecast %.3f to %.3f ns, \
  mean %.3f ns" $removed $inserted [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}]]

  if {[llength $::eco_renamed]} {
    eco_spef_edit $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_4_eco_balanced.spef \
      $::eco_renamed $::eco_dropped
    estimate_parasitics -placement
    read_corner_spef $::env(RESULTS_DIR)/5_4_eco_balanced.spef
    set ::eco_latency [eco_clock_latencies]
    lassign [eco_spread] earliest latest mean
    utl::info FLW 958 [format "eco clock balance: extraction read again with the tree's edits, %.3f to %.3f ns, \
  mean %.3f ns" [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {$mean * 1e9}]]
  }
}

foreach name $held {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
