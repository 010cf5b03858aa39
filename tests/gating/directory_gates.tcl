# Template directory gate enables at every corner

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source $flow_dir/helpers.tcl

set stage [setting GATE_STAGE 7_cts]
load_corners $stage
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the worst setup and hold slack at the enables of each group of directory gates
foreach pattern {*u_directory.u_valid_gate.u_icg *u_directory.g_entry*u_gate.u_icg *u_directory.u_covers_gate.u_icg} {
  foreach corner [dict keys $corner_libs] {
    set worst_setup 1e9
    set worst_hold 1e9
    set count 0
    foreach cell [get_cells -hierarchical $pattern] {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
      set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
      incr count
    }
    if {$count == 0} {
      error "no gate matches $pattern on $stage"
    }
    puts [format "directory_gates: %s at %s, %s: %d gates, enable setup %.1f ps, hold %.1f ps" $pattern $stage \
      $corner $count $worst_setup $worst_hold]
  }
}
