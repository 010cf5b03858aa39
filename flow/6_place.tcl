# Placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

load_stage 5_scan_stitch $slow_libs
read_sdc $func_sdc
source $rc_script
# The kit estimates clock wires at a lower layer than the tree uses.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep the stitched scan enable tree as built, because the timing-driven placer otherwise rebuffers
# it into inverter pairs and leaves one net of over 60 loads
set scan_enable_nets [get_nets {scan_en scan_en_*}]
set_dont_touch $scan_enable_nets

# Place for timing from the first placement, which the chains follow
global_placement -timing_driven -skip_initial_place -density $place_density

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
set_max_transition $data_slew_target [current_design]
repair_design
unset_dont_touch $scan_enable_nets
detailed_placement
check_placement -verbose

# Report placed timing by clock
estimate_parasitics -placement
report_design_area
foreach clock [dict keys $slow_setup_target] {
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $report_dir/place_worst_$clock.rpt
  report_checks -path_delay max -path_group $clock -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $report_dir/place_ends_$clock.rpt
  set worst inf
  set total 0.0
  set failing 0
  set file [open $report_dir/place_ends_$clock.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $file
  puts [format "place: %s WNS %.1f ps TNS %.1f ps over %d ends, target %.0f ps" $clock $worst $total $failing \
    [expr {1000 * [dict get $slow_setup_target $clock]}]]
}
report_tns
report_wns
save_stage 6_place 1
