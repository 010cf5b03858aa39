# Clock tree slew and latency

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $project_dir/flow/settings.tcl
}
set corner [setting CLOCK_CORNER SS]
set mode [setting CLOCK_MODE func]
set def_file [setting CLOCK_DEF $pnr_dir/final.def]
set sdc_file [setting CLOCK_SDC [dict get [list func $func_sdc shift $shift_sdc] $mode]]
set spef_file [setting CLOCK_SPEF ""]
set spef_nets [setting CLOCK_SPEF_NETS ""]
set pins_file [setting CLOCK_PINS $project_dir/build/clock_tree/${corner}_$mode.pins]
set label "clock_tree $corner $mode:"

# Pick the corner's Liberty
set corner_names {SS slow TT typical FF fast}
if {![dict exists $corner_names $corner]} {
  puts "$label no corner $corner, only [dict keys $corner_names]"
  exit 1
}
set libs [dict get $corner_libs [dict get $corner_names $corner]]
foreach file [list $def_file $sdc_file {*}$libs] {
  if {![file exists $file]} {
    puts "$label missing $file"
    exit 1
  }
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
puts "$label read $def_file with [llength $libs] Liberty files"

# Keep to picoseconds, the unit of the constraints and of the report
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  puts "$label the Liberty time unit is [sta::unit_scale time] s, not 1 ps"
  exit 1
}

# Note every clock-path slew limit while the constraints are read
# The limit is taken from the command itself, because the timer keeps it where no query reaches it.
set limits {}
rename set_max_transition clock_tree_set_max_transition
proc set_max_transition {args} {
  set flags {}
  set words {}
  foreach word $args {
    if {$word in {-clock_path -data_path -rise -fall}} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  lassign $words value objects
  set on_clock_path [expr {"-clock_path" in $flags || "-data_path" ni $flags}]
  set edges {}
  foreach edge {rise fall} {
    if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
      lappend edges $edge
    }
  }
  foreach object $objects {
    if {$on_clock_path && [sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
      foreach edge $edges {
        dict set ::limits [get_name $object] $edge $value
      }
    }
  }
  uplevel 1 [list clock_tree_set_max_transition {*}$args]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "$label read $sdc_file"
if {[dict size $limits] == 0} {
  puts "$label $sdc_file sets no clock-path slew limit (set_max_transition -clock_path)"
  exit 1
}
proc limit_of {clock edge} {
  if {[dict exists $::limits $clock $edge]} {
    return [dict get $::limits $clock $edge]
  }
  return -
}
dict for {clock edges} $limits {
  puts "$label limit $clock rise [limit_of $clock rise] fall [limit_of $clock fall]"
}

# Count the routed nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Read sign-off's parasitics where they belong to this layout, else extract them
# The extraction is the ECO stage's, without sign-off's via resistances, so it is an estimate.
set parasitics extracted
if {$spef_file ne ""} {
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set block [ord::get_db_block]
  set bare 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    set term [$block findBTerm $name]
    if {$term ne "NULL"} {
      set db_net [$term getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] ne "NULL"} {
      set db_net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    } else {
      continue
    }
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      incr bare
    }
  }
  puts "$label $spef_file has $spef_nets nets, the layout $routed routed ones, $bare of them without parasitics"
  if {$spef_nets != $routed || $bare > 0} {
    puts "$label $spef_file belongs to another layout"
    exit 1
  }
  set parasitics "spef $spef_file"
} else {
  source $rc_script
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
}
puts "$label parasitics $parasitics"

# Walk each clock from its source through every cell that passes it on
proc cell_role {inst} {
  set cell [$inst liberty_cell]
  if {[[sta::sta_to_db_inst $inst] getMaster] eq "NULL" || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return macro
  }
  if {$cell eq "NULL"} {
    return unknown
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  if {[regexp {^ICG} [$cell name]]} {
    return clock_gate
  }
  if {[regexp {^MUX} [$cell name]]} {
    return mux
  }
  return gate
}

proc clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  return $found
}

set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue [list $source port 0]
  }
  set seen {}
  set counts {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] pin role inverted
    if {[dict exists $seen $pin]} {
      continue
    }
    dict set seen $pin 1
    dict incr counts $role
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set arrival -
    if {$role in {register macro}} {
      set edge [expr {$inverted ? "fall" : "rise"}]
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      set arrival [format %.3f [expr {($early + $late) / 2 - $rise_edge}]]
    }
    lappend rows [list $clock_name $role [get_full_name $pin] $rise $fall $arrival]

    # Follow a driver to its loads, and a load through its cell to the clock outputs
    if {$role eq "port" || [sta::pin_direction $pin] eq "output"} {
      set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [sta::net_load_pins $net] {
        if {[$load is_top_level_port]} {
          lappend queue [list $load port $inverted]
          continue
        }
        set inst [$load instance]
        set outputs [clock_pins $inst]
        set load_role [cell_role $inst]
        if {[llength $outputs] == 0 && $load_role ne "macro"} {
          set load_role [expr {[get_property $load is_register_clock] ? "register" : "other_sink"}]
        }
        lappend queue [list $load $load_role $inverted]
        if {$load_role in {register macro other_sink}} {
          continue
        }
        set flip [expr {$load_role eq "inverter"}]
        foreach output $outputs {
          lappend queue [list $output $load_role [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  puts "$label $clock_name reaches [join [lmap {role count} $counts {string cat "$count " $role}] {, }] pins"
}

# Write one row a pin for the report
file mkdir [file dirname $pins_file]
set file [open $pins_file w]
puts $file "corner mode clock role pin slew_rise slew_fall limit_rise limit_fall arrival"
foreach row $rows {
  lassign $row clock_name role pin rise fall arrival
  set limit_rise [limit_of $clock_name rise]
  set limit_fall [limit_of $clock_name fall]
  puts $file [join [list $corner $mode $clock_name $role $pin $rise $fall $limit_rise $limit_fall $arrival]]
}
close $file
puts "$label wrote [llength $rows] pins to $pins_file"

# Compare each macro's clock arrival with the registers of the same clock that drive its inputs
# A register file's write and read ports take their own clocks, so each clock pin is given the inputs
# named after it (w* for wclk, r* for rclk).
set arrivals {}
foreach row $rows {
  lassign $row clock_name role pin rise fall arrival
  if {$arrival ne "-"} {
    dict set arrivals $pin [list $clock_name $arrival]
  }
}
set macros_file [file rootname $pins_file].macros
set file [open $macros_file w]
puts $file "corner mode clock pin arrival registers register_mean"
set macro_rows 0
foreach row $rows {
  lassign $row clock_name role pin rise fall arrival
  if {$role ne "macro" || $arrival eq "-"} {
    continue
  }
  regexp {^(.*)/([^/]+)$} $pin -> inst_name clock_pin
  set prefix [dict get {clk "" wclk w rclk r} $clock_pin]
  set inputs {}
  set cell [get_cells [string map {[ \\[ ] \\]} $inst_name]]
  if {[llength $cell] != 1} {
    puts "$label no single instance $inst_name"
    exit 1
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_name $input]
    if {$name ni {clk wclk rclk} && [string match "$prefix*" $name]} {
      lappend inputs $input
    }
  }
  set sum 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[dict exists $arrivals $start_name] && [lindex [dict get $arrivals $start_name] 0] eq $clock_name} {
      set sum [expr {$sum + [lindex [dict get $arrivals $start_name] 1]}]
      incr count
    }
  }
  set mean [expr {$count ? [format %.3f [expr {$sum / $count}]] : "-"}]
  puts $file [join [list $corner $mode $clock_name $pin $arrival $count $mean]]
  incr macro_rows
}
close $file
puts "$label wrote $macro_rows macro clock pins to $macros_file"
exit 0
