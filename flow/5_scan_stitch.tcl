# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

load_stage 4_global_place $slow_libs
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find every scan element: the flop, the pin that takes its scan input and its functional data net
set elements {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^SDF} $cell]} {
    set scan_pin [$inst findITerm SI]
    set data_net [[$inst findITerm D] getNet]
  } elseif {[regexp {^DFFASRHQN} $cell]} {
    set mux [driver_before_buffers [[$inst findITerm D] getNet]]
    if {$mux eq "" || ![string match *_scan_mux [[$mux getInst] getName]]} {
      continue
    }
    set scan_pin [[$mux getInst] findITerm A2]
    set data_net [[[$mux getInst] findITerm B2] getNet]
  } else {
    continue
  }
  set clock [pin_source_port $inst CLK]
  if {$clock ni $scan_clocks} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }

  # Mark the first stage of a synchronizer, whose data comes from a flop of the other clock
  set first_stage 0
  set source [driver_before_buffers $data_net]
  if {$source ne "" && [is_flop [[$source getInst] getMaster]]} {
    set source_clock [pin_source_port [$source getInst] CLK]
    set first_stage [expr {$source_clock ne "" && $source_clock ne $clock}]
  }
  lassign [center_of $inst] x y
  dict lappend elements $clock [list $inst $scan_pin $x $y $first_stage]
}

# Give each clock its fixed number of chains, which the shift constraints and the chip's test set assume
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
set shares $scan_chains_by_clock
set given 0
dict for {clock count} $shares {
  if {![dict exists $elements $clock]} {
    puts "scan: FAIL no scan flop on $clock"
    exit 1
  }
  incr given $count
}
if {$given != $chain_count || [dict size $shares] != [dict size $elements]} {
  puts "scan: FAIL $given chains for the clocks [dict keys $shares], against $chain_count scan ports and clocks [dict keys $elements]"
  exit 1
}
puts "scan: chains by clock $shares"

# Cut each clock's flops into strips by x, and run down the west half of a strip and up its east half
set chains {}
dict for {clock list} $elements {
  set count [dict get $shares $clock]
  set by_x [lsort -real -index 2 $list]
  set size [llength $by_x]
  for {set i 0} {$i < $count} {incr i} {
    set strip [lrange $by_x [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -real -decreasing -index 3 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -real -index 3 [lrange $strip $half end]]
    set chain [concat $down $up]

    # Move the last flop that is no synchronizer's first stage to the end
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![lindex $chain $last 4]} {
        break
      }
    }
    if {$last < 0} {
      error "chain of $clock holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    if {[llength $chain] > $scan_max_length} {
      puts "scan: WARNING chain of $clock has [llength $chain] flops, over $scan_max_length; the chain count must change"
    }
    lappend chains [list $clock $chain [lindex $strip 0 2]]
  }
}

# Remove the buffers and ties that drove a net which is left with no load
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return
  }
  set inputs {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Free the scan outputs from the RTL's ties
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    set net [$bterm getNet]
    $bterm disconnect
    remove_dead_drivers $net
  }
}

# Number the chains from west to east, all of core_clk's ahead of mac_clk's
set ordered {}
foreach clock $scan_clocks {
  foreach chain [lsort -real -index 2 $chains] {
    if {[lindex $chain 0] eq $clock} {
      lappend ordered $chain
    }
  }
}
set chains $ordered
set buffer_master [$db findMaster $scan_buffer_cell]
set output_gate_master [$db findMaster $scan_output_gate_cell]
set listing [open $pnr_dir/scan_chains.txt w]
set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first and last flop"]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach member $members {
    lassign $member flop scan_pin
    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$flop getName]_qn"]
    }
    set previous [$qn getNet]
  }

  # Drive the scan output port through an AND with scan_en, which holds it low in functional mode,
  # because the last flop of a chain often has no reset and would leave the port unknown
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  [$block findBTerm "scan_out\[$index\]"] connect $out_net
  set buffer [odb::dbInst_create $block $output_gate_master "scan_out_gate_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm B] connect $scan_enable
  [$buffer findITerm Y] connect $out_net
  lassign [center_of [lindex $members end 0]] x y
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $index $clock [llength $members] scan_in\[$index\] scan_out\[$index\]"
  foreach member $members {
    puts $listing "  [[lindex $member 0] getName]"
  }
  puts $report [format "%-6s %-8s %7d  %s  %s" $index $clock [llength $members] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  incr index
}
close $listing
close $report

# Order scan enable loads along rows of bands, so that neighbours share a buffer
proc band_order {items band} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Build the scan enable tree from the leaves up, with an inverter in each leaf group that holds scan muxes
set inverter_master [$db findMaster $scan_inverter_cell]
set loads {}
foreach iterm [$scan_enable getITerms] {
  lassign [center_of [$iterm getInst]] x y
  lappend loads [list $iterm $x $y]
}
set level 0
set inverters 0
while {[llength $loads] > $scan_enable_fanout} {
  set ordered [band_order $loads 10.0]
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_enable_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_enable_fanout - 1}]]
    set number [llength $next]
    set net [odb::dbNet_create $block "scan_en_${level}_$number"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$number"]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set muxes {}
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set inst [$iterm getInst]
      if {[string match *_scan_mux [$inst getName]]} {
        lappend muxes $inst
      }
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    if {[llength $muxes] > 0} {
      set low_net [odb::dbNet_create $block "scan_en_n_${level}_$number"]
      set inverter [odb::dbInst_create $block $inverter_master "scan_en_inv_${level}_$number"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $low_net
      $inverter setLocation [dbu $x] [dbu $y]
      $inverter setPlacementStatus PLACED
      foreach mux $muxes {
        [$mux findITerm B1] connect $low_net
      }
      incr inverters
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts "scan: scan_en level $level has [llength $next] buffers"
  set loads $next
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $scan_enable
}
global_connect
puts "scan: [llength $chains] chains, scan_en tree of $level levels, $inverters inverters for scan muxes"

# Place the pins again, now that the cells and chains have places
source $flow_dir/pin_sides.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096 -corner_avoidance 2
save_stage 5_scan_stitch
