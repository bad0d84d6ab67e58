set views $::env(VIEWS_DIR)
read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

# netlists
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/askeaton.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $views/askeaton_pg.v

# abstract
write_abstract_lef -bloat_occupied_layers $views/askeaton_abstract.lef

# antenna figures of the cells, the largest over the layers that a pin lists
set cell_lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend cell_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/[[$inst getMaster] getName].lef
  }
}
set cell_area [dict create]
foreach path [lsort -unique $cell_lefs] {
  set lef [open $path]
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      set key [list $macro $pin $kind]
      if {![dict exists $cell_area $key] || $area > [dict get $cell_area $key]} {
        dict set cell_area $key $area
      }
    }
  }
  close $lef
}

# gate and diffusion area on each port's net, drivers and diodes alike
set port_area [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set sums {GATE 0.0 DIFF 0.0}
  foreach iterm [$net getITerms] {
    foreach kind {GATE DIFF} {
      set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName] $kind]
      if {[dict exists $cell_area $key]} {
        dict set sums $kind [expr {[dict get $sums $kind] + [dict get $cell_area $key]}]
      }
    }
  }
  dict set port_area [$bterm getName] $sums
}

# The abstract carries no antenna figures, which the chip's router and antenna check read. They go into each pin
# ahead of its PORT.
set source [open $views/askeaton_abstract.lef]
set lines [split [read $source] \n]
close $source
set target [open $views/askeaton.lef w]
set annotated 0
set pending 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set pending [dict exists $port_area $pin]
  }
  if {[regexp {^\s*PORT\s*$} $line] && $pending} {
    set sums [dict get $port_area $pin]
    if {[dict get $sums DIFF] > 0} {
      puts $target [format "    ANTENNADIFFAREA %.4f ;" [dict get $sums DIFF]]
    }
    if {[dict get $sums GATE] > 0} {
      puts $target "    ANTENNAMODEL OXIDE1 ;"
      puts $target [format "      ANTENNAGATEAREA %.4f ;" [dict get $sums GATE]]
    }
    if {[dict get $sums DIFF] > 0 || [dict get $sums GATE] > 0} {
      incr annotated
    }
    set pending 0
  }
  puts $target $line
}
close $target
file delete $views/askeaton_abstract.lef
puts "antenna figures on $annotated of [dict size $port_area] signal pins"
dict for {pin sums} $port_area {
  if {[dict get $sums DIFF] == 0 && [dict get $sums GATE] == 0} {
    puts "no gate or diffusion on $pin"
  }
}

# parasitics, extracted as sign-off extracts them, with the cut resistances of the technology LEF
set tech_lef [open $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef]
set cut 0
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut resistance $layer $ohms"
    set cut 0
  }
}
close $tech_lef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/askeaton_nominal.spef

# Sign-off times the slow corner at 1.12 and the fast corner at 0.88 times the extracted capacitance, which its
# SPEF files give as C_UNIT, and the flow does the same (flow/parasitics.tcl). Each corner's file here is the one
# extraction under that corner's unit.
set source [open $views/askeaton_nominal.spef]
set text [read $source]
close $source
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "askeaton_nominal.spef has no *C_UNIT 1 PF line"
  }
  set target [open $views/askeaton_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
file delete $views/askeaton_nominal.spef
