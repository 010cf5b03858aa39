# Hand-off constraints of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/timer_settings.tcl
source $flow_dir/handoff_slack.tcl

set kit_corner [setting HANDOFF_CORNER SS]
set corner [dict get {SS slow TT typical FF fast} $kit_corner]
set mode [setting HANDOFF_MODE func]
set committed_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
set spef_file $handoff_dir/order_encoder.$kit_corner.rcx_patterns.spef
set sdc_file $handoff_dir/order_encoder.$kit_corner.$mode.sdc

# Load the corner with the hand-off parasitics, so that the clock arrivals are those of the routed tree
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $pnr_dir/10_eco.odb
apply_timer_settings
read_spef $spef_file
set ::clock_tree_built 1
puts "handoff: $mode constraints at $kit_corner from [file tail $committed_sdc]"

# State of the written file
namespace eval handoff {
  variable active 0
  variable queries {}
  variable held {}
  variable lines {}
  variable references {}
  variable arrivals {}
}

# Write a line of the hand-off file, after the comments that stand above it
proc handoff::emit {line} {
  variable held
  variable lines
  lappend lines {*}$held $line
  set held {}
}

# The SDC words for one value: a query as it was written, objects by name, anything else quoted
proc handoff::render {value} {
  variable queries
  if {[dict exists $queries $value]} {
    return [dict get $queries $value]
  }
  if {[llength $value] > 0 && [regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $value 0] -> type]} {
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $type]
    return "\[$query [list [lmap object $value {get_full_name $object}]]\]"
  }
  return [list $value]
}

proc handoff::words {command arguments} {
  return [join [concat $command [lmap argument $arguments {render $argument}]]]
}

# Early and late clock arrival at a register's clock pin, from the timer's arrival report
# Each port delay set before would make the report time the whole design again, so the first answer
# for a pin is kept. Port delays do not move a clock arrival.
proc handoff::arrival {pin clock} {
  variable arrivals
  if {![dict exists $arrivals $pin,$clock]} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> early late]} {
      error "no $clock arrival at [get_full_name $pin]"
    }
    dict set arrivals $pin,$clock [list $early $late]
  }
  return [dict get $arrivals $pin,$clock]
}

# Resolve a port delay measured from a reference register into one measured from the clock port
proc handoff::port_delay {command arguments} {
  variable references
  set reference ""
  set clock ""
  set sides {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -glob -- $argument {
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -clock {
        set clock [get_name [get_clocks [lindex $arguments [incr index]]]]
      }
      -max -
      -min {
        lappend sides $argument
      }
      -* {
        if {[string is double -strict $argument]} {
          lappend values $argument
        } else {
          lappend flags $argument
        }
      }
      default {
        lappend values $argument
      }
    }
  }
  lassign $values delay objects
  if {[llength $sides] == 0} {
    set sides {-max -min}
  }
  foreach side $sides {
    set resolved $delay
    if {$reference ne ""} {
      lassign [arrival $reference $clock] early late
      dict set references $clock [list [get_full_name $reference] $early $late]
      set added [dict get {set_input_delay,-max late set_input_delay,-min early
                           set_output_delay,-max early set_output_delay,-min late} $command,$side]
      set shift [expr {$added eq "late" ? $late : $early}]
      set resolved [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    }
    emit [join [list $command -clock $clock $side {*}$flags [format %.3f $resolved] [render $objects]]]
  }
}

# Wrap the queries, so that each result keeps the words that made it
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
  rename ::$command ::handoff::real_$command
  proc ::$command args [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::handoff::real_COMMAND {*}$args]]
    if {$::handoff::active && [info level] == 1} {
      dict set ::handoff::queries $result "\[[::handoff::words COMMAND $args]\]"
    }
    return $result
  }]
}

# Wrap every constraint command, so that each one that the SDC gives itself is written out as it stands
foreach command [lsort [concat [info commands ::set_*] [info commands ::create_*] [info commands ::group_path]]] {
  set command [string trimleft $command :]
  rename ::$command ::handoff::real_$command
  proc ::$command args [string map [list COMMAND $command] {
    if {$::handoff::active && [info level] == 1} {
      if {"COMMAND" in {set_input_delay set_output_delay}} {
        ::handoff::port_delay COMMAND $args
      } else {
        ::handoff::emit [::handoff::words COMMAND $args]
      }
    }
    uplevel 1 [list ::handoff::real_COMMAND {*}$args]
  }]
}

# Run the committed SDC command by command, keeping the comments above each group that writes a line
# A group of comments is dropped where its commands write nothing, such as the helper that finds the
# reference registers.
set stream [open $committed_sdc]
set source_lines [split [read $stream] "\n"]
close $stream
set ::handoff::active 1
set command ""
foreach line $source_lines {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      set ::handoff::held {}
      if {[llength $::handoff::lines] && [lindex $::handoff::lines end] ne ""} {
        lappend ::handoff::lines ""
      }
      continue
    }
    if {[regexp {^\s*#} $line]} {
      lappend ::handoff::held $line
      continue
    }
  }
  append command $line "\n"
  if {[info complete $command]} {
    uplevel #0 $command
    set command ""
  }
}
set ::handoff::active 0
if {$command ne ""} {
  puts "handoff: FAIL $committed_sdc ends inside a command"
  exit 1
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[dict size $::handoff::references] != [llength $clocks]} {
  puts "handoff: FAIL reference registers found for [dict keys $::handoff::references] of $clocks"
  exit 1
}
set_propagated_clock [all_clocks]

# Write the file, with the reference registers in its head
set stream [open $sdc_file w]
puts $stream "# Stitchwort-ENC hand-off constraints, $mode mode, $kit_corner corner"
puts $stream "#"
puts $stream "# Generated by flow/handoff_sdc.tcl (make handoff) from\
  [string range $committed_sdc [string length $project_dir/] end]"
puts $stream "# and the final layout. Do not edit."
puts $stream "# Pair it with the $kit_corner timing view and parasitics. Times are in ps and loads in fF."
puts $stream "#"
puts $stream "# Every port delay counts from its clock port. It is the committed budget, with the clock arrival at"
puts $stream "# the register nearest its clock's mean arrival added for an input and taken off for an output:"
puts $stream "# the late arrival for an input's -max and an output's -min, the early one for the others."
puts $stream "#"
dict for {clock reference} $::handoff::references {
  lassign $reference pin early late
  puts $stream [format "#   %-9s early %8.3f  late %8.3f  %s" $clock $early $late $pin]
}
puts $stream ""
puts $stream "set_units -time ps -capacitance fF"
puts $stream ""
puts $stream [join $::handoff::lines "\n"]
puts $stream "# Time the clocks through the block's own tree"
puts $stream "set_propagated_clock \[all_clocks\]"
close $stream
puts "handoff: wrote [file tail $sdc_file] with [llength $::handoff::lines] lines"

# Report the committed constraints' slacks on the same parasitics, for the read-back to match
report_handoff_slacks $kit_corner $mode
