# Hold buffer census dumps

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $project_dir/flow/settings.tcl
}
source $flow_dir/helpers.tcl
set layout [file normalize [setting CENSUS_LAYOUT $pnr_dir/final.def]]
set mode [setting CENSUS_MODE func]
set spef_file [setting CENSUS_SPEF ""]
set parasitics_choice [setting CENSUS_PARASITICS auto]
set out_dir [setting CENSUS_DIR $project_dir/build/hold_census]
set label "hold_census $mode:"

proc fail {message} {
  puts "$::label $message"
  exit 1
}

# Pick the mode's constraints
# The lifted mode is the functional one without its case analysis on scan_en and test_mode, so that the
# timer gives the scan enable tree a slew. Each mode takes a session of its own, because modes read one
# after another in one session kept stale slews on thousands of pins.
switch $mode {
  func -
  lifted {
    set sdc_file $func_sdc
  }
  shift {
    set sdc_file $shift_sdc
  }
  default {
    fail "no mode $mode, only func, shift and lifted"
  }
}
if {$parasitics_choice ni {auto spef estimate}} {
  fail "CENSUS_PARASITICS is $parasitics_choice, not auto, spef or estimate"
}
foreach file [list $layout $sdc_file {*}$slow_libs] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Read the layout with the slow corner's views
switch [file extension $layout] {
  .odb {
    foreach lib $slow_libs {
      read_liberty $lib
    }
    read_db $layout
  }
  .def {
    read_views $slow_libs
    read_def $layout
  }
  default {
    fail "$layout is neither a database (.odb) nor a DEF"
  }
}
set block [ord::get_db_block]
puts "$label read $layout with [llength $slow_libs] Liberty files"
if {abs([sta::unit_scale time] - 1e-12) > 1e-15 || abs([sta::unit_scale capacitance] - 1e-15) > 1e-18} {
  fail "the Liberty units are [sta::unit_scale time] s and [sta::unit_scale capacitance] F, not 1 ps and 1 fF"
}

# Read the constraints
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$mode eq "lifted"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
puts "$label read $sdc_file[expr {$mode eq "lifted" ? " without its case analysis on scan_en and test_mode" : ""}]"

# Count the routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Check that the SPEF belongs to this layout before it is read
# Sign-off extracts from the DEF, so a SPEF older than the layout is of an earlier layout, and every routed
# net has exactly one section in the SPEF of this one.
set problem ""
if {$spef_file eq "" || $parasitics_choice eq "estimate"} {
  set problem "no SPEF asked for"
} elseif {![file exists $spef_file]} {
  set problem "no $spef_file"
} elseif {[file mtime $spef_file] < [file mtime $layout]} {
  set problem "$spef_file is older than $layout"
} elseif {$routed == 0} {
  set problem "$layout is not routed"
} else {
  set spef_nets 0
  set tail ""
  set stream [open $spef_file rb]
  while {![eof $stream]} {
    set chunk "$tail[read $stream 16777216]"
    incr spef_nets [regexp -all {\n\*D_NET } $chunk]
    set tail [string range $chunk end-7 end]
  }
  close $stream
  if {$spef_nets != $routed} {
    set problem "$spef_file has $spef_nets nets, the layout $routed routed ones"
  }
}
if {$problem ne "" && $parasitics_choice eq "spef"} {
  fail "$problem, and CENSUS_PARASITICS=spef asks for sign-off's parasitics"
}

# Read sign-off's parasitics, else extract a routed layout, else estimate from the placement
if {$problem eq ""} {
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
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
  if {$bare > 0} {
    fail "$spef_file leaves $bare routed nets without parasitics, so it belongs to another layout"
  }
  set parasitics "spef $spef_file"
} elseif {$routed > 0} {
  puts "$label $problem, so the routed layout is extracted"
  source $rc_script
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
  set parasitics "extracted"
} else {
  puts "$label $problem, so the placement is estimated"
  source $rc_script
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "$label parasitics $parasitics"
file mkdir $out_dir

# Write the netlist once, in the functional session
# Fill and taps are only counted by master, since the final layout holds about a million of them.
if {$mode eq "func"} {
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out_dir/netlist.tsv w]
  set rows 0
  set masters {}
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    if {![dict exists $masters $master_name]} {
      dict set masters $master_name 1
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      puts $file [join [list master $master_name $type [format %.6f $area]] \t]
      incr rows
    }
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
      dict incr physical $master_name
      continue
    }
    lassign [$inst getLocation] x y
    puts $file [join [list cell [$inst getName] $master_name [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]]] \t]
    incr rows
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$net eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      puts $file [join [list pin [$inst getName] [[$iterm getMTerm] getName] [string tolower [$iterm getIoType]] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
      incr rows
    }
  }
  dict for {master_name count} $physical {
    puts $file [join [list physical $master_name $count] \t]
    incr rows
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file [join [list port [$bterm getName] [string tolower [$bterm getIoType]] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
    incr rows
  }
  puts $file [join [list end $rows] \t]
  close $file
  puts "$label wrote $rows netlist rows to $out_dir/netlist.tsv"
}

# Write the slew of every pin and port, in ps
set file [open $out_dir/slew_$mode.tsv w]
set rows 0
foreach pin [get_pins *] {
  puts $file [join [list pin [get_full_name $pin] [get_property $pin slew_max_rise] \
    [get_property $pin slew_max_fall]] \t]
  incr rows
}
foreach port [get_ports *] {
  puts $file [join [list port [get_full_name $port] [get_property $port slew_max_rise] \
    [get_property $port slew_max_fall]] \t]
  incr rows
}
puts $file [join [list end $rows] \t]
close $file
puts "$label wrote $rows slews to $out_dir/slew_$mode.tsv"

# Write the load of every driver against its Liberty limit, in fF
report_check_types -max_capacitance -max_count 100000000 -digits 3 > $out_dir/capacitance_$mode.rpt
puts "$label wrote the capacitance check to $out_dir/capacitance_$mode.rpt"

# Note what was read
set file [open $out_dir/session_$mode.tsv w]
puts $file [join [list layout $layout] \t]
puts $file [join [list mode $mode] \t]
puts $file [join [list constraints $sdc_file] \t]
puts $file [join [list parasitics $parasitics] \t]
puts $file [join [list routed_nets $routed] \t]
puts $file [join [list end 5] \t]
close $file
puts "$label done"
exit 0
