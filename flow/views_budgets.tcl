# The interface budgets of each mode, read from the SDC views that write_sdc gave. Ports with the same direction,
# clock, delays and exceptions are grouped, and bits of one bus are joined into a range.
set views [lindex $argv 0]

proc ranges {ports} {
  set buses [dict create]
  set names {}
  foreach port $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> base bit]} {
      if {![dict exists $buses $base]} { lappend names $base }
      dict lappend buses $base $bit
    } else {
      lappend names $port
    }
  }
  set words {}
  foreach name $names {
    if {![dict exists $buses $name]} {
      lappend words $name
      continue
    }
    set bits [lsort -integer -unique [dict get $buses $name]]
    set start [lindex $bits 0]
    set last $start
    foreach bit [concat [lrange $bits 1 end] end] {
      if {$bit ne "end" && $bit == $last + 1} {
        set last $bit
        continue
      }
      lappend words [expr {$start == $last ? "$name\[$start\]" : "$name\[$last:$start\]"}]
      set start $bit
      set last $bit
    }
  }
  return [join $words " "]
}

set rows {}
set references {}
foreach mode {func shift} {
  set source [open $views/askeaton_$mode.sdc]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source

  set order {}
  set delays [dict create]
  set notes [dict create]
  foreach line [split $text \n] {
    set ports [regexp -all -inline {get_ports \{([^\}]+)\}} $line]
    set ports [lmap {match port} $ports { set port }]
    set delay {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)$}
    if {[regexp $delay $line -> direction value clock rest]} {
      set port [lindex $ports end]
      if {![dict exists $delays $port]} { lappend order $port }
      set sides [expr {[string match "* -min *" $rest] ? "min" : [string match "* -max *" $rest] ? "max" : "min max"}]
      foreach side $sides { dict set delays $port $side [format %.2f $value] }
      dict set delays $port direction $direction
      dict set delays $port clock $clock
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $rest -> pin]} {
        dict set references $mode $clock $pin
        dict set delays $port counted mean
      } else {
        dict set delays $port counted edge
      }
    } elseif {[regexp {^set_case_analysis (\S+) } $line -> value]} {
      foreach port $ports {
        if {![dict exists $delays $port]} { lappend order $port }
        dict lappend notes $port "held at $value"
      }
    } elseif {[regexp {^set_false_path( -setup| -hold)?} $line -> side]} {
      set note [expr {$side eq "" ? "false path" : "no [string trimleft $side { -}] check"}]
      foreach port $ports { dict lappend notes $port $note }
    } elseif {[regexp {^set_max_delay .* (\S+)$} $line -> value]} {
      foreach port $ports { dict lappend notes $port [format "bound %.2f from the port" $value] }
    } elseif {[llength $ports] && [regexp {^(\S+)} $line -> command]
              && $command ni {create_clock set_load set_driving_cell}} {
      error "askeaton_$mode.sdc: no column for $command on ports"
    }
  }

  set groups [dict create]
  foreach port [lsort -unique $order] {
    set key {}
    foreach field {direction clock min max counted} {
      if {[dict exists $delays $port $field]} {
        lappend key [dict get $delays $port $field]
      } else {
        lappend key -
      }
    }
    if {[dict exists $notes $port]} {
      lappend key [join [dict get $notes $port] ", "]
    } else {
      lappend key ""
    }
    dict lappend groups $key $port
  }
  # ports that are only held come last
  set sorted [lsort -index 1 [lsort -index 0 [dict keys $groups]]]
  set held [lsearch -all -inline -exact -index 0 $sorted -]
  foreach key [concat [lsearch -all -inline -not -exact -index 0 $sorted -] $held] {
    lappend rows [list $mode {*}$key [ranges [lsort -dictionary [dict get $groups $key]]]]
  }
}

set target [open $views/askeaton_budgets.txt w]
puts $target "Interface budgets of askeaton, from askeaton_func.sdc and askeaton_shift.sdc (ns)."
puts $target "Delays marked 'mean' count from the clock's arrival at the register named below, the one nearest the mean"
puts $target "arrival at the block's registers. Delays marked 'edge' count from the clock's edge at the port."
puts $target ""
dict for {mode clocks} $references {
  dict for {clock pin} $clocks { puts $target "$mode $clock: $pin" }
}
puts $target ""
set header {mode direction clock min max from notes ports}
set widths {}
foreach column [lrange $header 0 end-1] {
  set index [lsearch $header $column]
  set width [string length $column]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $index]])}] }
  lappend widths $width
}
set format "[join [lmap width $widths { string cat %-$width s }] "  "]  %s"
puts $target [string trimright [format $format {*}$header]]
foreach row $rows {
  puts $target [string trimright [format $format {*}$row]]
}
close $target
puts "askeaton_budgets.txt: [llength $rows] port groups"
