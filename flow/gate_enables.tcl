# Clock gate enables

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

set stage [setting GATE_STAGE 7_cts]
load_stage $stage $slow_libs
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
# On the final layout, sign-off's extracted parasitics of the slow corner may stand in for the estimates
set spef [setting GATE_SPEF ""]
if {$spef ne ""} {
  if {$stage ne "10_eco"} {
    error "GATE_SPEF is extracted from the final layout, and GATE_STAGE is $stage"
  }
  read_spef $spef
  set parasitics "parasitics $spef"
} elseif {[regexp {^(8_route|9_finish|10_eco)$} $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global-route estimates"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Collect the registers below a gate, through the tree's buffers
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[gate_sinks [$output getNet]]
      }
    } elseif {[is_flop $master] || [is_macro $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

# Time each gate's enable against the insertion delay below it
set report [open $report_dir/gate_enables_$stage.rpt w]
puts $report [format "%-72s %6s %8s %8s %8s %8s" gate sinks clock_ps below_ps slew_ps enable_ps]
set rows {}
foreach inst [sort_by_name [[ord::get_db_block] getInsts]] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set sinks [gate_sinks [[$inst findITerm GCLK] getNet]]
  set clock_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"]
  set enable_pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == ENA"]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  set below 0.0
  set slew 0.0
  foreach sink $sinks {
    set pin [get_pins $sink]
    set below [expr {max($below, [get_property $pin arrival_max_rise] - $clock_arrival)}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set slack [get_property $enable_pin slack_max]
  lappend rows [list $name [llength $sinks] $clock_arrival $below $slew $slack]
  puts $report [format "%-72s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $sinks] $clock_arrival $below $slew $slack]
}
close $report

# Summarize the worst enable, the deepest subtree and the worst slew below a gate
set worst [lindex [lsort -real -index 5 $rows] 0]
set deepest [lindex [lsort -real -decreasing -index 3 $rows] 0]
set slowest [lindex [lsort -real -decreasing -index 4 $rows] 0]
puts [format "gate_enables: %d gates at %s, slow corner, %s" [llength $rows] $stage $parasitics]
puts [format "gate_enables: worst enable slack %.1f ps at %s" [lindex $worst 5] [lindex $worst 0]]
puts [format "gate_enables: deepest subtree %.1f ps below %s" [lindex $deepest 3] [lindex $deepest 0]]
puts [format "gate_enables: worst slew below a gate %.1f ps under %s" [lindex $slowest 4] [lindex $slowest 0]]
