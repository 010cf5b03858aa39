# Floorplan and scan check

set project_dir [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source $project_dir/flow/settings.tcl
}
set def_file [setting CHECK_DEF $pnr_dir/6_place.def]
set limits_file [setting CHECK_LIMITS $project_dir/signoff/order_encoder.limits.toml]
set failures 0

proc result {item ok detail} {
  if {$ok} {
    puts "check: $item: PASS $detail"
  } else {
    puts "check: $item: FAIL $detail"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
puts "check: reading $def_file"
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline and utilization
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, ratio %.3f, wanted %.2f" $die_width $die_height $ratio $aspect_ratio]
set cell_area 0.0
set macro_area 0.0
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set netlist_file [setting CHECK_NETLIST $netlist]
if {[file exists $netlist_file]} {
  set file [open $netlist_file]
  set text [read $file]
  close $file
  foreach {line cell} [regexp -all -inline -line {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $text] {
    set master [$db findMaster $cell]
    if {$master eq "NULL" || [$master isBlock]} {
      continue
    }
    if {[regexp {^DFF([HL])QN?(x\d)_(ASAP7_75t_\w+)$} $cell -> edge drive vt]} {
      set twin [$db findMaster SDF$edge${drive}_$vt]
      if {$twin ne "NULL"} {
        set master $twin
      }
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^DFFASRHQN} $cell]} {
      set mux [$db findMaster $scan_mux_cell]
      set area [expr {$area + [um [$mux getWidth]] * [um [$mux getHeight]]}]
    }
    set start_area [expr {$start_area + $area}]
  }
  unset text
  set start [expr {($start_area + $macro_area) / $core_area}]

  # A frozen outline was sized at RTL freeze, so a later netlist may only start below that utilization
  if {$frozen_die ne "none"} {
    lassign $frozen_die frozen_width frozen_height
    set same_die [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}]
    result utilization [expr {$same_die && $start <= $start_utilization + 0.005}] \
      [format "starting %.2f%% from the synthesized netlist on the frozen die %s x %s um (die %.3f x %.3f um),\
at most %.0f%%; placed %.2f%%" [expr {100 * $start}] $frozen_width $frozen_height $die_width $die_height \
        [expr {100 * $start_utilization}] [expr {100 * $placed}]]
  } else {
    result utilization [expr {abs($start - $start_utilization) <= 0.005}] \
      [format "starting %.2f%% from the synthesized netlist, wanted %.0f%%; placed %.2f%%" \
        [expr {100 * $start}] [expr {100 * $start_utilization}] [expr {100 * $placed}]]
  }
} else {
  result utilization 0 "no synthesized netlist $netlist_file"
}

# Keep-out: no cells, rows or lower metal in it, and blockages over it
set k [expr {round($keepout_size * [$block getDbUnitsPerMicron])}]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] 0 0 $k $k]} {
    lappend inside [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] 0 0 $k $k]} {
    lappend inside "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box 0 0 $k $k]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer in $keepout_layers} {
          lappend inside "[$net getName] on $layer"
        }
      }
    }
  }
}
# Routed signal and clock wires: none in the keep-out on its layers, none above the top signal layer
set k_top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set wires_read 0
set wires_high {}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      incr wires_read
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      set box [$shape getBox]
      foreach layer $layers {
        if {[$layer getName] in $keepout_layers && [overlaps $box 0 0 $k $k]} {
          lappend inside "[$net getName] wire on [$layer getName]"
        }
        if {[$layer getRoutingLevel] > $k_top_level && [llength $wires_high] < 100} {
          lappend wires_high "[$net getName] wire on [$layer getName]"
        }
      }
    }
  }
}
puts "check: read $wires_read routed shapes"
result keepout_empty [expr {[llength $inside] == 0}] "[llength $inside] objects in the ${keepout_size} um corner [lrange $inside 0 4]"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $k && [$box yMax] >= $k} {
    set placement_blocked 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $k && [$box yMax] >= $k} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $keepout_layers {
  if {$layer ni $blocked_layers} {
    lappend missing $layer
  }
}
result keepout_blockages [expr {$placement_blocked && [llength $missing] == 0}] \
  "placement blockage $placement_blocked, routing blockage missing on {$missing}"

# Pin sides
set wrong {}
set lane_pins {0 {} 1 {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {[regexp {^(cmd_|ts_value|core_clk$|core_rst_n$)} $name]} {
    set wanted west
    if {$y < $keepout_size} {
      lappend wrong "$name in the keep-out's edge"
    }
  } elseif {[regexp {^(eg_|mac_clk$|mac_rst_n$)} $name]} {
    set wanted east
    if {[regexp {^eg_(\w+)\[(\d+)\]$} $name -> field bit]} {
      set lane [expr {$field eq "tdata" ? $bit / 256 : $field eq "tkeep" ? $bit / 32 : $bit}]
      dict lappend lane_pins $lane $y
    }
  } elseif {[regexp {^(scan_|test_mode$)} $name]} {
    set wanted north
  } else {
    set wanted unknown
  }
  if {$side ne $wanted} {
    lappend wrong "$name on $side, wanted $wanted"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] misplaced [lrange $wrong 0 4]"
set lane0_top [tcl::mathfunc::max {*}[dict get $lane_pins 0]]
set lane1_bottom [tcl::mathfunc::min {*}[dict get $lane_pins 1]]
result egress_lane_order [expr {$lane0_top < $lane1_bottom}] \
  [format "lane 0 egress pins up to %.2f um, lane 1 from %.2f um" $lane0_top $lane1_bottom]

# Follow a net back through buffers, inverters and clock gates to a port
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^ICG} $cell]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc pin_port {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [source_port [$iterm getNet]]
}

# Macros: rows, mirror, data-flow order, orientation, pin edges and tracks
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set m4 [$tech findLayer $pin_layer_horizontal]
set track_grid [$block findTrackGrid $m4]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set grid [$tech getManufacturingGrid]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane
  switch [$master getName] {
    fakeram7_128x64 {set role 0}
    fakeram_256x64 {set role 1}
    default {set role [expr {[pin_port $inst rclk] eq "mac_clk" ? 3 : 2}]}
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set south [expr {[$box yMax] < $middle}]
  if {($lane == 0) != $south} {
    lappend macro_faults "[$inst getName] of lane $lane in the wrong half"
  }
  set allowed [expr {$south ? {R0 MY} : {MX R180}}]
  if {$orient ni $allowed} {
    lappend macro_faults "[$inst getName] is $orient, wanted one of $allowed"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_faults "[$inst getName] off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($center - $track_origin) % $track_step} {
      lappend macro_faults "[$iterm getName] off the $pin_layer_horizontal tracks"
      break
    }
  }
  dict lappend macros $lane [list $inst $role [$box xMin] [$box xMax] [$box yMin] [$box yMax] $orient]
}

# Each lane runs descriptor, staging, session, egress from west to east
dict for {lane list} $macros {
  set sorted [lsort -integer -index 2 $list]
  set roles [lmap item $sorted {lindex $item 1}]
  if {$roles ne [lsort -integer $roles]} {
    lappend macro_faults "lane $lane runs $roles from west to east"
  }
}

# Lane 1 mirrors lane 0 about the middle
set mirror {R0 MX MX R0 MY R180 R180 MY}
foreach item0 [dict get $macros 0] {
  lassign $item0 inst role x0 x1 y0 y1 orient
  set found 0
  foreach item1 [dict get $macros 1] {
    lassign $item1 other other_role ox0 ox1 oy0 oy1 other_orient
    if {$ox0 == $x0 && abs(($middle - $y0) - ($oy1 - $middle)) <= 2000 && [dict get $mirror $orient] eq $other_orient} {
      set found 1
    }
  }
  if {!$found} {
    lappend macro_faults "[$inst getName] has no mirror in lane 1"
  }
}

# Each pin edge faces a channel, and the macro's logic lies on that side
set narrowest inf
foreach lane [dict keys $macros] {
  foreach item [dict get $macros $lane] {
    lassign $item inst role x0 x1 y0 y1 orient
    set east [expr {$orient in {MY R180}}]
    set edge [expr {$east ? $x1 : $x0}]
    set gap [expr {$east ? [$core xMax] - $x1 : $x0 - [$core xMin]}]
    foreach other [concat {*}[dict values $macros]] {
      lassign $other o_inst o_role ox0 ox1 oy0 oy1
      if {$o_inst eq $inst || $oy1 <= $y0 || $oy0 >= $y1} {
        continue
      }
      if {$east && $ox0 >= $x1} {
        set gap [expr {min($gap, $ox0 - $x1)}]
      } elseif {!$east && $ox1 <= $x0} {
        set gap [expr {min($gap, $x0 - $ox1)}]
      }
    }
    if {!$east && $lane == 0} {
      set gap [expr {min($gap, max(0, $x0 - $k))}]
    }
    set narrowest [expr {min($narrowest, [um $gap])}]
    if {[um $gap] < $min_channel} {
      lappend macro_faults [format "[$inst getName] pin edge faces %.2f um" [um $gap]]
    }
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
          set sum [expr {$sum + [lindex [$cell getLocation] 0]}]
          incr count
        }
      }
    }

    # Fault a macro whose logic lies more than a channel beyond its back edge
    if {$count > 0} {
      set centroid [expr {$sum / $count}]
      puts [format "check: macro %-64s %-4s %-6s %-4s x %7.2f to %7.2f y %7.2f to %7.2f, channel %6.2f um, logic at x %7.2f over %d pins" \
        [$inst getName] [lindex {descriptor staging session egress} $role] $orient [expr {$east ? "east" : "west"}] \
        [um $x0] [um $x1] [um $y0] [um $y1] [um $gap] [um $centroid] $count]
      set margin [expr {$min_channel * [$block getDbUnitsPerMicron]}]
      if {($east && $centroid < $x0 - $margin) || (!$east && $centroid > $x1 + $margin)} {
        lappend macro_faults [format "[$inst getName] has its logic behind it, at x %.1f um" [um $centroid]]
      }
    }
  }
}
result macros [expr {[llength $macro_faults] == 0}] \
  [format "%d faults, narrowest pin channel %.2f um %s" [llength $macro_faults] $narrowest [lrange $macro_faults 0 3]]

# Routing layers: the settings, the pins and the supply-only upper metal
set top_layer ""
if {[file exists $limits_file]} {
  set file [open $limits_file]
  regexp {top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
  close $file
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set layer_faults {}
if {$top_layer ne "" && $top_layer ne $top_signal_layer} {
  lappend layer_faults "settings top $top_signal_layer, limits $top_layer"
}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[[$tech findLayer $high] getRoutingLevel] > $top_level || [[$tech findLayer $low] getRoutingLevel] < 1} {
    lappend layer_faults "range $range beyond M1 to $top_signal_layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend layer_faults "[$net getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set layer_faults [concat $layer_faults $wires_high]
result routing_layers [expr {[llength $layer_faults] == 0}] \
  "signals $signal_layers, clocks $clock_layers, top $top_signal_layer [lrange $layer_faults 0 3]"

# Scan chains: trace each from its scan_in port to its scan_out port
# The driver of a net, looking back through buffers
proc driver_before_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc scan_input_pin {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [regexp {^SDF} [[$inst getMaster] getName]]} {
    return [$inst getName]
  }
  if {$pin eq "A2" && [string match *_scan_mux [$inst getName]]} {
    return [string range [$inst getName] 0 end-9]
  }
  return ""
}

proc data_net {flop} {
  set driver [driver_before_buffers [[$flop findITerm D] getNet]]
  if {$driver ne "" && [string match *_scan_mux [[$driver getInst] getName]]} {
    return [[[$driver getInst] findITerm B2] getNet]
  }
  return [[$flop findITerm D] getNet]
}

# Whether a net comes from the scan_en port through buffers and an even number of inverters
proc from_scan_enable {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKBUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    if {[regexp {^(CK)?INV} [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# A net and the nets behind the buffers and inverters that it drives, and behind the AND with
# scan_en that holds a scan output low in functional mode
proc behind_buffers {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached] && $i < 64} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKBUF|CKINV)} $cell]} {
        lappend reached [[$inst findITerm Y] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {^AND2} $cell] && [[$iterm getMTerm] getName] eq "A" &&
                [from_scan_enable [[$inst findITerm B] getNet]]} {
        lappend reached [[$inst findITerm Y] getNet]
      }
    }
  }
  return $reached
}

set chain_faults {}
set length_faults {}
set on_chain {}
set lengths {}
set chain_total 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chain_total
  set net [$bterm getNet]
  set flops {}
  set clocks {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= 100000} {
    set next ""
    foreach reached [behind_buffers $net] {
      foreach iterm [$reached getITerms] {
        set flop [scan_input_pin $iterm]
        if {$flop ne ""} {
          set next [$block findInst $flop]
        }
      }
      foreach port [$reached getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          set end [$port getName]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    if {[dict exists $on_chain $next]} {
      lappend chain_faults "chain $index meets [$next getName] twice"
      break
    }
    dict set on_chain $next $index
    lappend flops $next
    dict set clocks [pin_port $next CLK] 1
    set net [[$next findITerm QN] getNet]
  }
  set length [llength $flops]
  lappend lengths $length
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  }
  if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] ni $scan_clocks} {
    lappend chain_faults "chain $index mixes clocks {[dict keys $clocks]}"
  }
  if {$length > $scan_max_length} {
    lappend length_faults "chain $index has $length flops, over $scan_max_length"
  }
  if {$length > 0} {
    set last [lindex $flops end]
    set driver [driver_before_buffers [data_net $last]]
    if {$driver ne ""} {
      set driver [$driver getInst]
    }
    if {$driver ne "" && [regexp {^(DFF|SDF)} [[$driver getMaster] getName]]
        && [pin_port $driver CLK] ne [pin_port $last CLK]} {
      lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]"
    }
  }
}

# Every flop but the reset synchronizers' is on a chain
set left_out {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $on_chain $inst]} {
    continue
  }
  if {[pin_port $inst RESETN] in {core_rst_n mac_rst_n} || [pin_port $inst SETN] in {core_rst_n mac_rst_n}} {
    continue
  }
  lappend left_out [$inst getName]
}
if {[llength $left_out] > 0} {
  lappend chain_faults "[llength $left_out] flops on no chain, such as [lindex $left_out 0]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double([dict size $on_chain]) / $chain_total}]
if {$longest > 1.1 * $mean + 1} {
  lappend chain_faults [format "longest chain %d against a mean of %.1f" $longest $mean]
}

set chain_faults [concat $chain_faults $length_faults]

# Scan enable reaches its loads through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set queue [list $enable]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set loads [expr {[llength [$net getITerms]] - ([llength [$net getBTerms]] == 0)}]
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKBUF|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
if {$widest > 2 * $scan_enable_fanout} {
  lappend chain_faults "a scan_en net drives $widest loads"
}
result scan_chains [expr {[llength $chain_faults] == 0}] \
  [format "%d chains, %d flops, longest %d, widest scan_en net %d %s" $chain_total [dict size $on_chain] \
    $longest $widest [lrange $chain_faults 0 3]]

if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
