# Hand-off constraints read back

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/timer_settings.tcl
source $flow_dir/handoff_slack.tcl

set kit_corner [setting HANDOFF_CORNER SS]
set corner [dict get {SS slow TT typical FF fast} $kit_corner]
set mode [setting HANDOFF_MODE func]
set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
set sdc_file [setting HANDOFF_SDC $handoff_dir/order_encoder.$kit_corner.$mode.sdc]
set spef_file [setting HANDOFF_SPEF $handoff_dir/order_encoder.$kit_corner.rcx_patterns.spef]

# Load the hand-off netlist and parasitics with the kit's views of the corner, as integration would
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/order_encoder.v
link_design order_encoder
apply_timer_settings
read_spef $spef_file
puts "handoff check: corner $kit_corner mode $mode, netlist and [file tail $spef_file]"

# Read the constraints; the gate on the log fails on any warning given here
puts "handoff check: reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} {
  puts "handoff check: FAIL read_sdc: $message"
  exit 1
}
puts "handoff check: read $sdc_file"

# List the inputs that drive nothing inside the block, which the gate does not count as open endpoints
foreach port [all_inputs] {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
    puts "handoff check: unread input [get_full_name $port]"
  }
}

# Look for unconstrained endpoints, unclocked registers and loops
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  puts "handoff check: check_setup found faults"
}

report_handoff_slacks $kit_corner $mode
puts "handoff check: done"
