# Timing ECO

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl
source $flow_dir/shift_delay.tcl

load_corners 9_finish
read_modes
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Time on a fresh extraction, or on sign-off's own parasitics of this same layout when make eco names them
set spef_dir [setting ECO_SPEF_DIR none]
set spef_read 0
foreach {corner kit_corner} {slow SS typical TT fast FF} {
  set spef $spef_dir/$kit_corner.spef
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
    incr spef_read
  }
}
if {$spef_read < [dict size $corner_libs]} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
}
timing_summary eco_before

# Note every cell's master and place, then hold them while the repair works
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Repair setup, hold and limits on the routed wires, with a buffer on every port
global_route -start_incremental
puts "eco: [buffer_bare_ports] ports buffered"
keep_scan_enable_tree

set scan_trunk_buffer_cell [setting SCAN_TRUNK_BUFFER BUFx12f_ASAP7_75t_R]

# Split each trunk net above the leaf buffers into groups of nearby loads, each behind its own buffer
# Strengthened alone, these nets still read up to 0.47 ns at SS, because each spans most of the die,
# so the tree is sized by its measured slew only after the split.
set trunk_group [setting SCAN_TRUNK_GROUP 6]
set split 0
foreach inst [sort_by_name [$block getInsts]] {
  if {![regexp {^scan_en_buf_(\d+)_} [$inst getName] -> level] || $level < 2} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set keyed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set row [expr {int($y / 40.0)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [list $iterm $x $y]]
    }
  }
  if {[llength $keyed] <= $trunk_group} {
    continue
  }
  $net setDoNotTouch 0
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
  for {set start 0} {$start < [llength $ordered]} {incr start $trunk_group} {
    set group [lrange $ordered $start [expr {$start + $trunk_group - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set buffer [insert_buffer -buffer_cell $scan_trunk_buffer_cell -load_pins $pins -location $location \
      -buffer_name scan_en_trunk_$split -net_name scan_en_trunk_$split]
    incr split
  }
  $net setDoNotTouch 1
}
puts "eco: $split trunk buffers added to the scan enable tree"
puts "eco: [size_scan_enable_tree $scan_enable_slew] scan enable tree cells sized up to $scan_enable_slew ps at SS"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $eco_hold_margin -hold_missed_only
move_shift_delay $eco_hold_margin
aim_data_slew
repair_design

# Let only new and resized cells move into legal places
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![regexp {^TAP} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Clear the wires of every net whose pins changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_drc_iterations -verbose 1

# Fill the rows again and write the final files
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 10_eco
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules -for_timing
timing_summary eco
