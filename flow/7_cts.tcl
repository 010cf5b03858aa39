# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/shift_delay.tcl
source $flow_dir/scan_order.tcl

load_corners 6_place
read_sdc $func_sdc
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Check that every clock gate takes its test enable from scan_en
# Each gate drives the root of its gated tree, which an x1 gate reached at up to 58 ps, so it is sized up.
set gates 0
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set source [pin_source_port $inst SE]
  if {$source ne "scan_en"} {
    error "clock gate [$inst getName] takes its test enable from '$source', not scan_en"
  }
  if {![$inst swapMaster $gate_master]} {
    error "clock gate [$inst getName] cannot take $clock_gate_cell"
  }
  incr gates
}
puts "cts: $gates clock gates pass the clock while scan_en is high, each a $clock_gate_cell"

# Buffer every port, those under case analysis too, which buffer_ports leaves out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "cts: [buffer_bare_ports] more ports buffered"
keep_scan_enable_tree

# Build one tree a clock, of buffers only, at a bounded skew
# The macros' clock pins stay on their nets, so that the builder drives each from a leaf of its own and
# balances it with the registers.
set_max_transition $clock_tree_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_sink_slew $clock_tree_slew

global_connect
detailed_placement

# Stitch the scan chains again in clock tree order
# Neighbours under one leaf buffer need no hold delay on their scan link, which the stitch before the tree
# could not see.
order_scan_chains

# Take the port budgets from the tree, in both modes
read_modes
set_max_transition $clock_tree_slew -clock_path [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
timing_summary cts_built

# Clock the macros whose inputs have setup to spare one level early
puts "cts: [clock_macros_early $macro_early_setup] macro clock pins one tree level early"
estimate_parasitics -placement

# Repair slew, setup and hold at every corner of both modes
repair_design
puts "cts: [keep_scan_d_nets] D nets behind scan muxes kept from repair"
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
move_shift_delay $hold_margin
aim_data_slew
repair_design
detailed_placement
check_placement -verbose

# Report the tree, its clock-pin slew and the repaired timing
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 -include_internal_latency > $report_dir/cts_latency.rpt
foreach corner [dict keys $corner_libs] {
  report_check_types -max_slew -violators -scenes $corner > $report_dir/cts_slew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_limits.rpt
puts "cts: clock-pin slew over $clock_tree_slew ps at the slow corner on \
[llength [regexp -all -inline {VIOLATED} [read [open $report_dir/cts_slew_slow.rpt]]]] pins"
timing_summary cts
save_stage 7_cts 1
