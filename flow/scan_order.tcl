# Scan order by clock tree

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan elements by clock: the flop, its scan input pin, its place and whether it is a synchronizer's first stage
proc scan_elements {} {
  set elements {}
  foreach inst [[ord::get_db_block] getInsts] {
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
    if {$clock ni $::scan_clocks} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    set first_stage 0
    set source [driver_before_buffers $data_net]
    if {$source ne "" && [is_flop [[$source getInst] getMaster]]} {
      set source_clock [pin_source_port [$source getInst] CLK]
      set first_stage [expr {$source_clock ne "" && $source_clock ne $clock}]
    }
    lassign [flop_center $inst] x y
    dict lappend elements $clock [list $inst $scan_pin $x $y $first_stage]
  }
  return $elements
}

# Leaf net, nearest clock gate and subtree of a clock net
# An ungated leaf stands for its own gate, and its subtree is the net that feeds its leaf buffer. A gated
# leaf's subtree is the net on its gate's clock pin.
proc clock_groups {leaf} {
  set gate [$leaf getName]
  set subtree ""
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set gate [$inst getName]
      set subtree [[[$inst findITerm CLK] getNet] getName]
      break
    }
    if {![regexp {^(BUF|CKBUF|HB)} $cell]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$subtree eq ""} {
      set subtree [$net getName]
    }
  }
  if {$subtree eq ""} {
    set subtree [$leaf getName]
  }
  return [list [$leaf getName] $gate $subtree]
}

# The flop or port that a scan pin takes its bit from, back through buffers and repair inverter pairs
proc scan_source {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop [$inst getMaster]]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The chains as stitched, in port order, each {index clock head_net records}
proc stitched_chains {elements} {
  set next {}
  set total 0
  dict for {clock records} $elements {
    foreach record $records {
      set source [scan_source [lindex $record 1]]
      if {$source eq ""} {
        error "no flop or port drives the scan input of [[lindex $record 0] getName]"
      }
      dict set next $source [list $clock $record]
      incr total
    }
  }
  set block [ord::get_db_block]
  set chains {}
  set found 0
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set port "scan_in\[$index\]"
    if {![dict exists $next $port]} {
      error "$port reaches no scan flop"
    }
    lassign [dict get $next $port] clock record
    set head [[lindex $record 1] getNet]
    set records {}
    while {1} {
      lappend records $record
      set name [[lindex $record 0] getName]
      if {![dict exists $next $name]} {
        break
      }
      lassign [dict get $next $name] link_clock record
      if {$link_clock ne $clock || [llength $records] > $total} {
        error "chain $index runs from $clock into $link_clock at $name"
      }
    }
    incr found [llength $records]
    lappend chains [list $index $clock $head $records]
  }
  if {$found != $total} {
    error "the chains from the scan inputs reach $found of $total scan flops"
  }
  return $chains
}

# Links by where launch and capture clocks split, and scan wire length, by clock
proc link_summary {chains groups} {
  set block [ord::get_db_block]
  array set sums {}
  set clocks {}
  foreach chain $chains {
    lassign $chain index clock head records
    if {$clock ni $clocks} {
      lappend clocks $clock
      foreach name {links leaf gate other wire port_wire} {
        set sums($clock,$name) 0
      }
    }
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
    set previous [list "" "" [um $x] [um $y]]
    foreach record $records {
      lassign [lrange $record 2 3] x y
      set distance [expr {abs($x - [lindex $previous 2]) + abs($y - [lindex $previous 3])}]
      if {[lindex $previous 0] eq ""} {
        set sums($clock,port_wire) [expr {$sums($clock,port_wire) + $distance}]
      } else {
        set launch [dict get $groups [lindex $previous 0]]
        set capture [dict get $groups [lindex $record 0]]
        if {[lindex $launch 0] eq [lindex $capture 0]} {
          incr sums($clock,leaf)
        } elseif {[lindex $launch 1] eq [lindex $capture 1]} {
          incr sums($clock,gate)
        } else {
          incr sums($clock,other)
        }
        incr sums($clock,links)
        set sums($clock,wire) [expr {$sums($clock,wire) + $distance}]
      }
      set previous $record
    }
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found x y
    set distance [expr {abs([um $x] - [lindex $previous 2]) + abs([um $y] - [lindex $previous 3])}]
    set sums($clock,port_wire) [expr {$sums($clock,port_wire) + $distance}]
  }
  set summary {}
  foreach clock $clocks {
    foreach name {links leaf gate other wire port_wire} {
      dict set summary $clock $name $sums($clock,$name)
    }
  }
  return $summary
}

proc centroid {records} {
  set sum_x 0.0
  set sum_y 0.0
  foreach record $records {
    set sum_x [expr {$sum_x + [lindex $record 2]}]
    set sum_y [expr {$sum_y + [lindex $record 3]}]
  }
  return [list [expr {$sum_x / [llength $records]}] [expr {$sum_y / [llength $records]}]]
}

# Split records by clock group, subtree first, and order each level down the west half of the strip and up
# its east half
proc walk_groups {records level middle} {
  if {$level < 0} {
    return [list $records]
  }
  set groups {}
  foreach record $records {
    dict lappend groups [lindex $record [expr {5 + $level}]] $record
  }
  set keyed {}
  dict for {key members} $groups {
    lassign [centroid $members] x y
    if {$x < $middle} {
      lappend keyed [list 0 [expr {-$y}] $members]
    } else {
      lappend keyed [list 1 $y $members]
    }
  }
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend walk {*}[walk_groups [lindex $entry 2] [expr {$level - 1}] $middle]
  }
  return $walk
}

# Order a leaf's flops by nearest neighbour from a point
proc nearest_first {records x y} {
  set ordered {}
  while {[llength $records] > 0} {
    set best 0
    set best_distance inf
    set position 0
    foreach record $records {
      set distance [expr {abs([lindex $record 2] - $x) + abs([lindex $record 3] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set record [lindex $records $best]
    set records [lreplace $records $best $best]
    lappend ordered $record
    lassign [lrange $record 2 3] x y
  }
  return $ordered
}

# Remove the buffers, inverters and ties left driving a net with no load
proc remove_dead_scan_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 1} {
    return 0
  }
  set inputs {}
  set removed 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      return 0
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    incr removed [remove_dead_scan_drivers $input]
  }
  return $removed
}

proc print_link_summary {stream label summary} {
  dict for {clock figures} $summary {
    dict with figures {
      puts $stream [format "%-6s %-8s %6d %9d %9d %13d %11.0f %10.0f" $label $clock $links $leaf $gate $other \
        $wire $port_wire]
    }
  }
}

# Stitch every clock's chains again in clock tree order, on the same ports and at the same lengths
# Each clock's flops are grouped by leaf clock net, nearest clock gate and subtree. Whole leaves are dealt
# into strips by x, one a chain, as at the stitch, and each strip runs down its west half and up its east
# half group by group, so that neighbours share a leaf wherever the strip allows.
proc order_scan_chains {} {
  set block [ord::get_db_block]
  set elements [scan_elements]
  set old_chains [stitched_chains $elements]

  # Find each flop's clock groups
  set groups {}
  set leaves {}
  dict for {clock records} $elements {
    set ordered {}
    foreach record $records {
      set leaf [[[lindex $record 0] findITerm CLK] getNet]
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf [clock_groups $leaf]
      }
      dict set groups [lindex $record 0] [dict get $leaves $leaf]
      lappend ordered [concat $record [dict get $leaves $leaf]]
    }
    dict set elements $clock $ordered
  }
  set before [link_summary $old_chains $groups]

  # Deal each clock's leaves into its chains by x, the chains' ports from west to east
  set ports {}
  set heads {}
  foreach chain $old_chains {
    lassign $chain index clock head
    lassign [[$block findBTerm "scan_in\[$index\]"] getFirstPinLocation] found x y
    dict lappend ports $clock [list $index [um $x] [um $y]]
    dict set heads $index $head
  }
  set new_chains {}
  dict for {clock records} $elements {
    set by_leaf {}
    foreach record $records {
      dict lappend by_leaf [lindex $record 5] $record
    }
    set keyed {}
    dict for {leaf members} $by_leaf {
      lappend keyed [list [lindex [centroid $members] 0] [lsort -real -index 2 $members]]
    }
    set dealt {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend dealt {*}[lindex $entry 1]
    }
    set clock_ports [lsort -real -index 1 [dict get $ports $clock]]
    set count [llength $clock_ports]
    set size [llength $dealt]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $clock_ports $i] index x y
      set strip [lrange $dealt [expr {$i * $size / $count}] [expr {($i + 1) * $size / $count - 1}]]
      set middle [lindex [lsort -real [lmap record $strip {lindex $record 2}]] [expr {[llength $strip] / 2}]]
      set chain {}
      foreach leaf [walk_groups $strip 2 $middle] {
        set leaf_order [nearest_first $leaf $x $y]
        lappend chain {*}$leaf_order
        lassign [lrange [lindex $leaf_order end] 2 3] x y
      }

      # End on a flop that is no synchronizer's first stage
      for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![lindex $chain $last 4]} {
          break
        }
      }
      if {$last < 0} {
        error "chain $index of $clock holds only synchronizer first stages"
      }
      set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
      lappend new_chains [list $index $clock [dict get $heads $index] $chain]
    }
  }
  set new_chains [lsort -integer -index 0 $new_chains]

  # Take every scan input off its net, then stitch the new order
  set freed {}
  foreach chain $old_chains {
    foreach record [lindex $chain 3] {
      set pin [lindex $record 1]
      dict set freed [[$pin getNet] getName] 1
      $pin disconnect
    }
  }
  foreach chain $new_chains {
    lassign $chain index clock head records
    set previous $head
    foreach record $records {
      lassign $record flop pin
      $pin connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
      error "scan_out_gate_$index is missing"
    }
    set gate_input [$gate findITerm A]
    dict set freed [[$gate_input getNet] getName] 1
    $gate_input disconnect
    $gate_input connect $previous
    lassign [flop_center [lindex $records end 0]] x y
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
  }

  # Remove the repair cells that only the old links used
  set removed 0
  foreach name [dict keys $freed] {
    incr removed [remove_dead_scan_drivers [$block findNet $name]]
  }
  detailed_placement

  # Write the listing and the report
  set after [link_summary $new_chains $groups]
  set listing [open $::pnr_dir/scan_chains.txt w]
  set report [open $::report_dir/scan_chains.rpt w]
  puts $report [format "%-6s %-8s %7s  %s" chain clock flops "first and last flop"]
  foreach chain $new_chains {
    lassign $chain index clock head records
    puts $listing "chain $index $clock [llength $records] scan_in\[$index\] scan_out\[$index\]"
    foreach record $records {
      puts $listing "  [[lindex $record 0] getName]"
    }
    puts $report [format "%-6s %-8s %7d  %s  %s" $index $clock [llength $records] \
      [[lindex $records 0 0] getName] [[lindex $records end 0] getName]]
  }
  close $listing
  puts $report ""
  puts $report "Links by where the launch and capture clocks split, and scan wire length (um, flop centres)"
  puts $report [format "%-6s %-8s %6s %9s %9s %13s %11s %10s" order clock links "same leaf" "same gate" \
    "other subtree" "link length" "port wires"]
  print_link_summary $report stitch $before
  print_link_summary $report tree $after
  close $report
  foreach {label summary} [list stitch $before tree $after] {
    dict for {clock figures} $summary {
      dict with figures {
        puts [format "scan order: %s %s links %d, same leaf %d, same gate %d, other subtree %d,\
          %.0f um of links, %.0f um to ports" $label $clock $links $leaf $gate $other $wire $port_wire]
      }
    }
  }
  puts "scan order: [llength $new_chains] chains stitched again in clock tree order,\
    $removed dead repair cells removed"
}
