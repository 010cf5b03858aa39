# Shift-only hold delay

proc is_hold_buffer {inst} {
  return [expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}]
}

proc scan_mux_insts {} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_scan_mux [$inst getName]]} {
      lappend muxes $inst
    }
  }
  return $muxes
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Hold buffers in a row from a scan mux's output to its flop's D pin
proc scan_d_chain {mux} {
  set chain {}
  set net [[$mux findITerm Y] getNet]
  while {$net ne "NULL"} {
    set loads [input_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 || ![is_hold_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    lappend chain $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  return $chain
}

# Kind of a pin that a hold buffer drives: scan (SI, a scan mux's A2), functional (B2 and the rest) or D
# behind a scan mux, which both paths share
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[string match *_scan_mux [$inst getName]]} {
    return [expr {$pin eq "A2" ? "scan" : "functional"}]
  }
  if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "SI"} {
    return scan
  }
  if {$pin eq "D" && [[$inst getBlock] findInst "[$inst getName]_scan_mux"] ne "NULL"} {
    return shared
  }
  return functional
}

# Pins at the far end of the buffers below a net
proc buffered_loads {net} {
  set ends {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend ends {*}[buffered_loads [[$inst findITerm Y] getNet]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

# Kinds of the pins that a buffer serves
proc served_kinds {inst} {
  set kinds {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [buffered_loads $net] {
    dict incr kinds [load_kind $iterm]
  }
  return $kinds
}

proc scene_names {mode} {
  set names {}
  foreach scene [get_scenes *] {
    set name [get_name $scene]
    if {[string match shift_* $name] == ($mode eq "shift")} {
      lappend names $name
    }
  }
  return $names
}

# Slack and arrivals, in ps, of the worst early path through a pin in one scene
proc early_path {pin scene} {
  set path_end [lindex [find_timing_paths -path_delay min -through $pin -scenes $scene] 0]
  if {$path_end eq ""} {
    return ""
  }
  set arrivals {}
  foreach point [$path_end points] {
    dict set arrivals [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}]
  }
  return [list [expr {[$path_end slack] * 1e12}] $arrivals]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Hold buffers that serve a scan pin and functional pins at once, each group under its topmost buffer
proc shared_hold_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    set kinds [served_kinds $inst]
    if {![dict exists $kinds scan] || ![dict exists $kinds functional]} {
      continue
    }
    set top $inst
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![is_hold_buffer $driver]} {
        break
      }
      set kinds [served_kinds $driver]
      if {![dict exists $kinds scan] || ![dict exists $kinds functional]} {
        break
      }
      set top $driver
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups [$top getName] $inst
  }
  return $groups
}

# Functional need of a shared group: whether its functional pins keep the margin with at least its last
# buffer gone, at every functional corner
proc shared_group_spare {top members margin} {
  set top_pin [get_full_name [get_pins [$top getName]/A]]
  set functional {}
  foreach inst $members {
    foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
      if {[load_kind $iterm] eq "functional" && ![is_hold_buffer [$iterm getInst]]} {
        lappend functional [list $iterm $inst]
      }
    }
  }
  foreach entry $functional {
    lassign $entry iterm last
    set pin [iterm_pin $iterm]
    set last_in [get_full_name [get_pins [$last getName]/A]]
    set last_out [get_full_name [get_pins [$last getName]/Y]]
    foreach scene [scene_names func] {
      set path [early_path $pin $scene]
      if {$path eq ""} {
        continue
      }
      lassign $path slack arrivals
      if {![dict exists $arrivals $top_pin] || ![dict exists $arrivals $last_out]} {
        return 0
      }
      set group_delay [expr {[dict get $arrivals $last_out] - [dict get $arrivals $top_pin]}]
      set last_delay [expr {[dict get $arrivals $last_out] - [dict get $arrivals $last_in]}]
      set need [expr {$margin - ($slack - $group_delay)}]
      if {$need > $group_delay - $last_delay} {
        return 0
      }
    }
  }
  return 1
}

# Count hold buffers by what they serve
proc shift_delay_census {stage} {
  set counts [dict create all 0 scan_d 0 scan 0 shared 0 functional 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_buffer $inst]} {
      continue
    }
    dict incr counts all
    set kinds [served_kinds $inst]
    if {[dict exists $kinds shared]} {
      dict incr counts scan_d
    } elseif {[dict exists $kinds scan] && [dict exists $kinds functional]} {
      dict incr counts shared
    } elseif {[dict exists $kinds scan]} {
      dict incr counts scan
    } else {
      dict incr counts functional
    }
  }
  puts [format "%s: hold buffers %d: %d on D nets behind scan muxes, %d on scan pins alone, %d on scan and\
functional pins, %d on functional pins" $stage [dict get $counts all] [dict get $counts scan_d] \
    [dict get $counts scan] [dict get $counts shared] [dict get $counts functional]]
  return $counts
}

# Keep every D net behind a scan mux from repair
proc keep_scan_d_nets {} {
  set held 0
  foreach mux [scan_mux_insts] {
    set net [[$mux findITerm Y] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      incr held
    }
  }
  return $held
}

# Take hold delay off the nets that the functional and shift paths share, and repair hold again
# Hold repair buffers the net of the end that misses, and at a scan mux's flop that is the D net behind the
# mux, though the path that misses is the shift path through A2. So every chain there is taken out and the
# D net is kept (dont_touch), which makes this repair and every later one put the delay on the leg of the
# path that needs it: A2 for the shift path, B2 and above for the functional one. A group of hold buffers
# that feeds a scan pin and functional pins is taken out where the functional pins can spare at least
# one of its buffers, and the repair then buffers the pins that miss, apart.
proc move_shift_delay {hold_margin} {
  shift_delay_census shift_delay_before

  # Take the chains off the D nets behind the scan muxes, and keep those nets
  set d_buffers {}
  set chains 0
  set held 0
  foreach mux [scan_mux_insts] {
    set chain [scan_d_chain $mux]
    if {[llength $chain] > 0} {
      lappend d_buffers {*}[lmap buffer $chain {$buffer getName}]
      incr chains
    }
  }
  if {[llength $d_buffers] > 0} {
    remove_buffers [get_cells $d_buffers]
  }
  set held [keep_scan_d_nets]
  puts "shift delay: [llength $d_buffers] hold buffers taken off $chains D nets behind scan muxes;\
$held D nets kept from repair"

  # Take out the shared groups whose functional pins can spare a buffer
  set taken {}
  set kept 0
  dict for {top_name members} [shared_hold_groups] {
    set top [[ord::get_db_block] findInst $top_name]
    if {[shared_group_spare $top $members $hold_margin]} {
      lappend taken {*}[lmap inst $members {$inst getName}]
    } else {
      incr kept
    }
  }
  if {[llength $taken] > 0} {
    remove_buffers [get_cells $taken]
  }
  puts "shift delay: [llength $taken] hold buffers on scan and functional pins taken out, $kept groups kept\
for their functional pins"

  # Repair only the ends that now miss, so that ends with slack in hand get no more padding
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  repair_hold $hold_margin -hold_missed_only
  set added [dict create scan 0 functional 0 shared 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![is_hold_buffer $inst]} {
      continue
    }
    set kinds [served_kinds $inst]
    if {[dict exists $kinds shared] || ([dict exists $kinds scan] && [dict exists $kinds functional])} {
      dict incr added shared
    } elseif {[dict exists $kinds scan]} {
      dict incr added scan
    } else {
      dict incr added functional
    }
  }
  puts "shift delay: repair added [dict get $added scan] hold buffers on scan pins alone,\
[dict get $added functional] on functional pins alone, [dict get $added shared] on shared nets"
  shift_delay_census shift_delay_after
}
