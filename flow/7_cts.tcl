# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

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

# Take the macros' clock pins off their nets
# The builder would give the macros a tree of their own, clocked well ahead of their registers, so they are
# hung on the register tree once it stands.
set macro_clocks {}
foreach inst [sort_by_name [$block getInsts]] {
  if {![is_macro [$inst getMaster]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set source [net_source_port $net]
    if {$source ni $scan_clocks} {
      continue
    }
    lappend macro_clocks [list $iterm $net $source]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off for the tree"

# Build one tree a clock, of buffers only, at a bounded skew
set_max_transition $clock_tree_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_sink_slew $clock_tree_slew

# Leaf buffers of the tree below a net, those that drive registers
proc tree_leaves {net} {
  set leaves {}
  set fed_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[is_flop [$inst getMaster]]} {
      set fed_registers 1
    }
  }
  if {$fed_registers} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Hang each macro clock pin on the register tree beside the nearest leaf buffer
# A copy of that buffer at the macro's pin, fed from the same net, drives the pin alone, so that the macro
# gets the registers' latency without loading their leaf. A copy beside the leaf gave the 25 fF pin twice
# the slew. Where the leaf is far, a strong repeater beside it drives the wire to the copy, because the
# stretched feed nets of the sparse mac_clk tree reached 87 ps; those macros are clocked one stage later.
# A copy is at least a BUFx12: behind the clock gates the free tree has small leaves, and x4 copies gave
# their macro pins 84.6 ps at sign-off.
set hung 0
set repeated 0
foreach entry $macro_clocks {
  lassign $entry iterm net source
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "no shape for [$inst getName]/$pin_name"
  }
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves $net] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree below [$net getName] for [$inst getName]/$pin_name"
  }
  set feed [[$best findITerm A] getNet]
  if {[um $best_distance] > $macro_clock_reach} {
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clkbuf_macro_feed_$hung"]
    set repeater_net [odb::dbNet_create $block "clknet_macro_feed_$hung"]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $repeater_net
    $repeater setLocation {*}[$best getLocation]
    $repeater setPlacementStatus PLACED
    set feed $repeater_net
    incr repeated
  }
  set copy_master [$best getMaster]
  if {[lsearch $clock_buffers [$copy_master getName]] < [lsearch $clock_buffers $macro_clock_buffer]} {
    set copy_master [[ord::get_db] findMaster $macro_clock_buffer]
  }
  set buffer [odb::dbInst_create $block $copy_master "clkbuf_macro_$hung"]
  set pin_net [odb::dbNet_create $block "clknet_macro_$hung"]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $pin_net
  $iterm connect $pin_net
  set box [$inst getBBox]
  set gap [dbu 2.0]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - $gap - [$copy_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s from %s of %s, beside leaf %s %.1f um away" [$inst getName] $pin_name \
    [$feed getName] $source [$best getName] [um $best_distance]]
  incr hung
}
puts "cts: $hung macro clock pins hung on the register tree, $repeated through a repeater"
global_connect
detailed_placement

# Stitch the scan chains again in clock tree order
# Neighbours under one leaf buffer need no hold delay on their scan link, which the stitch before the tree
# could not see.
source $flow_dir/scan_order.tcl
order_scan_chains

# Take the port budgets from the tree, in both modes
read_modes
set_max_transition $clock_tree_slew -clock_path [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
timing_summary cts_built

# Repair slew, setup and hold at every corner of both modes
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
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
