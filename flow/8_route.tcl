# Routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/shift_delay.tcl

load_corners 7_cts
read_modes
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
keep_scan_enable_tree

# Keep signals on M2 to M7, with M1 for pin access only and M8 and M9 for the supply mesh
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally and stop on any overflow
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
puts "route: global route without overflow"

# Read timing on the global routes, and stop where setup is far off
estimate_parasitics -global_routing
timing_summary global_route
set worst_setup [sta::format_time [sta::worst_slack_cmd max] 3]
if {$worst_setup < $route_setup_floor} {
  error "setup misses by $worst_setup ps on the global routes, beyond $route_setup_floor ps"
}

# Repair what the routes moved, and update their routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
move_shift_delay $hold_margin
aim_data_slew
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary global_route_repaired

# Route in detail and keep the router's markers
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_drc_iterations -verbose 1
set markers 0
if {[file exists $report_dir/route_drc.rpt]} {
  set stream [open $report_dir/route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*violation type} $line]} {
      incr markers
    }
  }
  close $stream
}
puts "route: $markers router markers left"
save_stage 8_route 1

# Read timing on the extracted wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_summary route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_limits.rpt
