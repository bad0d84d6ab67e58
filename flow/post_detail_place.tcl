# memory read data captured at the pin
# A memory output may drive 64 fF, and a capture register that the placer left 255 um from the pin broke that once
# routed (S.u_ram/A_DOUT[15], 65.75 fF at the typical corner, run 08). Every register that a memory output drives on
# its own, through any buffers that repair put on the way, is moved with those buffers to the edge of the keep-out
# that faces the pin.
set block [ord::get_db_block]
# Release 1.3 takes the repair's buffers out of these nets and keeps them out: with the register at the pin they only
# add delay (0.52 ns on E2's A_DOUT[16] at the grade's tree stage).
set direct [expr {[info exists ::env(MEMORY_READ_DIRECT)] && $::env(MEMORY_READ_DIRECT)}]
set unbuffered 0
set keepouts [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set moved 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} continue
  set box [$memory getBBox]
  foreach iterm [$memory getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue

    # through single-load buffers to the register
    set chain {}
    set net [$iterm getNet]
    while {1} {
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
      set load_inst [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf_* [[$load_inst getMaster] getName]]} break
      lappend chain $load_inst
      set net [[$load_inst findITerm X] getNet]
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set register [[lindex $loads 0] getInst]
    if {![string match sg13g2_sdf* [[$register getMaster] getName]]} continue

    # the keep-out against the pin's edge of the memory
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set south [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]}]
    set y ""
    foreach keepout $keepouts {
      if {$x < [$keepout xMin] || $x > [$keepout xMax]} continue
      if {$south && abs([$keepout yMax] - [$box yMin]) < [ord::microns_to_dbu 1]} {
        set y [expr {[$keepout yMin] - [[$register getMaster] getHeight]}]
      } elseif {!$south && abs([$keepout yMin] - [$box yMax]) < [ord::microns_to_dbu 1]} {
        set y [$keepout yMax]
      }
    }
    if {$y eq ""} {
      utl::warn FLW 951 "place: no keep-out found at [$memory getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {$direct} {
      if {[llength $chain]} {
        set input [lindex $loads 0]
        $input disconnect
        $input connect [$iterm getNet]
        set nets [lmap buffer $chain {[$buffer findITerm X] getNet}]
        foreach buffer $chain {
          odb::dbInst_destroy $buffer
        }
        foreach net $nets {
          odb::dbNet_destroy $net
        }
        incr unbuffered [llength $chain]
        set chain {}
      }
      [$iterm getNet] setDoNotTouch 1
    }
    foreach inst [concat $chain [list $register]] {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
    incr moved
  }
}
utl::info FLW 950 "place: $moved memory capture registers moved to their pin"
if {$direct} {
  utl::info FLW 949 "place: $unbuffered buffers taken out of memory read nets, which are held as they are"
}

# The legalizer ignores soft blockages and spread the moved registers into the channel above S, far past the share of
# logic that the floorplan check allows there, so the keep-outs are made hard for this one legalization.
set guards [lmap box $keepouts {odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
detailed_placement
foreach guard $guards {
  odb::dbBlockage_destroy $guard
}

# setup repair with ideal clocks, so that the tree is built over the repaired placement
# The stage's script has put back the platform's nominal wire figures.
source $::env(PROJECT_ROOT)/flow/parasitics.tcl
# A margin of 0.2 ns is kept for the skew that the tree brings (its registers' latencies spread over 0.6 ns).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.2 -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies for the buffers that repair added
global_connect
