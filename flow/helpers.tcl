# Shared queries of the layout stages

proc read_views {libs} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc load_stage {name libs} {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::pnr_dir/$name.odb
  puts "loaded $name"
}

# Load a stage with the slow, typical and fast views, the slow corner first
proc load_corners {name} {
  define_corners {*}[dict keys $::corner_libs]
  dict for {corner libs} $::corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::pnr_dir/$name.odb
  puts "loaded $name at corners [dict keys $::corner_libs]"
  if {$::layout_hook ne ""} {
    source $::layout_hook
  }
}

# Put a buffer on each port that meets logic, and keep every port buffer from later repairs
# The setup repair had taken the buffer off mac_rst_n and left its synchronizer on the bare port.
proc buffer_bare_ports {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $::scan_clocks
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $::port_buffer -net [$net getName] -buffer_name port_buffer
      incr added
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
  return $added
}

# Time the functional and shift modes behind the tree, shift at every corner too
# Shift holds scan_en high, so only that mode times the scan muxes of the asynchronous-reset flops.
proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::func_sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::shift_sdc
  set_propagated_clock [all_clocks]
  dict for {corner libs} $::corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
  }
  set_mode func
}

# Report setup and hold at every corner of each mode, with each one's failing ends
proc timing_summary {stage} {
  foreach corner [lmap scene [get_scenes *] {get_name $scene}] {
    foreach {side check} {max setup min hold} {
      set worst_file $::report_dir/${stage}_${check}_${corner}_worst.rpt
      report_checks -path_delay $side -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
        -fields {fanout cap slew} -digits 1 > $worst_file
      set worst inf
      set stream [open $worst_file]
      while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(-?[\d.]+)\s+slack\s+\((MET|VIOLATED)\)} $line -> slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
      close $stream

      set ends_file $::report_dir/${stage}_${check}_$corner.rpt
      report_checks -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 -format end > $ends_file
      set total 0.0
      set failing 0
      set stream [open $ends_file]
      while {[gets $stream line] >= 0} {
        if {[regexp {(-?[\d.]+)\s+\(VIOLATED\)\s*$} $line -> slack]} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      close $stream
      puts [format "%s: %s %-7s WNS %s ps TNS %.1f ps over %d ends" $stage $check $corner $worst $total $failing]
    }
  }
}

proc save_stage {name {def 0}} {
  write_db $::pnr_dir/$name.odb
  if {$def} {
    write_def $::pnr_dir/$name.def
  }
  puts "saved $name"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_macro {master} {
  return [expr {[$master getName] in $::macro_masters}]
}

# Follow a net back through buffers, inverters and clock gates to a port
proc net_source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc pin_source_port {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [net_source_port [$iterm getNet]]
}

# Lane index from the hierarchical name, else -1
proc lane_of {inst} {
  if {[regexp {lane\w*\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    return $lane
  }
  return -1
}

# Macro role by master and read clock
proc macro_role {inst} {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 {
      return descriptor
    }
    fakeram_256x64 {
      return staging
    }
    fakeregfile_128x64 {
      if {[pin_source_port $inst rclk] eq "mac_clk"} {
        return egress
      }
      return session
    }
  }
  return ""
}

# Pin edge of a fakeram for an orientation (its pins are on the west side in R0)
proc pin_edge {orient} {
  if {$orient in {R0 MX}} {
    return west
  }
  return east
}

# Scan twin of a flop, or the flop itself where a mux goes in front of it
proc scan_twin {cell} {
  if {[regexp {^DFFH(?:QN|Q)(x\d)_(ASAP7_75t_\w+)$} $cell -> drive vt]} {
    return SDFH${drive}_$vt
  }
  if {[regexp {^DFFL(?:QN|Q)(x\d)_(ASAP7_75t_\w+)$} $cell -> drive vt]} {
    return SDFL${drive}_$vt
  }
  return $cell
}

proc sort_by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# The driver of a net, looking back through buffers
proc driver_before_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Keep the stitched scan enable tree as built: timing repair after placement otherwise rebuffers it into
# nets of up to 64 loads
proc keep_scan_enable_tree {} {
  set nets [get_nets {scan_en scan_en_*}]
  set_dont_touch $nets
  puts "scan enable tree: [llength $nets] nets kept"
}

# Aim data slew below the limit in both modes
# Set only for the last repair of a stage: the setup repair sizes cells for every limit it is given, and
# with this one it took 1% more area at the tree.
proc aim_data_slew {} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::data_slew_target [current_design]
  }
  set_mode func
}

# Repair hold, with the delay cells free for this repair alone
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells $::hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $::setup_margin {*}$args
  set_dont_use $delay_cells
  puts "hold: [buffer_delay_cells] delay cells on loaded nets or in front of macros given a $::hold_buffer_cell"
}

# Put a buffer behind each delay cell that drives a loaded net or a macro pin
# The buffer keeps the cell's delay and takes its load, where a swap for a buffer would lose delay.
proc buffer_delay_cells {} {
  set buffered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^HB} [[$inst getMaster] getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set heavy [expr {[get_property [get_nets -of_objects $output] capacitance] > $::delay_cell_max_load}]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_macro [[$iterm getInst] getMaster]]} {
        set heavy 1
      }
    }
    if {$heavy} {
      insert_buffer -buffer_cell $::hold_buffer_cell -net [get_nets -of_objects $output] \
        -buffer_name hold_drive -net_name hold_drive
      incr buffered
    }
  }
  return $buffered
}

# Next larger cell of the same function and threshold voltage, or the cell itself at the top
proc next_drive {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_(ASAP7_75t_\w+)$} [$master getName] -> kind drive fast flavour]} {
    return $master
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${kind}x(\\d+)(f?)_${flavour}\$" [$candidate getName] -> size]
          && $size > $drive && $size < $best_drive} {
        set best $candidate
        set best_drive $size
      }
    }
  }
  return [expr {$best eq "" ? $master : $best}]
}

# Size the scan enable tree up where its slew at the slow corner passes the target
# Both modes hold scan_en constant, so no repair sees this tree; its case analysis is lifted while it is
# measured. It needs extracted or read parasitics: the placement estimate leaves out nets under case
# analysis, and read the tree's worst slew as 43 ps where it was 656 ps.
proc size_scan_enable_tree {target} {
  set port [get_ports scan_en]
  unset_case_analysis $port
  set resized 0
  for {set round 0} {$round < 8} {incr round} {
    set grown 0
    foreach inst [[ord::get_db_block] getInsts] {
      set output [$inst findITerm Y]
      set input [$inst findITerm A]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set on_tree [regexp {^scan_en} [[$output getNet] getName]]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "scan_en"} {
        set on_tree 1
      }
      if {!$on_tree} {
        continue
      }
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      set bigger [next_drive [$inst getMaster]]
      if {$worst > $target && $bigger ne [$inst getMaster]} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $bigger
        $inst setDoNotTouch $kept
        incr grown
      }
    }
    incr resized $grown
    if {$grown == 0} {
      break
    }
  }
  set_case_analysis 0 $port
  return $resized
}

# Output pin and input pin of a net's driving instance
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Worst setup slack over the macro inputs that a clock pin captures (w* for wclk, r* for rclk)
proc macro_input_setup {inst clock_pin} {
  set prefix [dict get {clk "" wclk w rclk r} $clock_pin]
  set worst inf
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in {clk wclk rclk}
        || ![string match "$prefix*" $name]} {
      continue
    }
    set slack [get_property [get_pins "[$inst getName]/$name"] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock a macro one tree level early where its inputs have the setup slack for it
# The builder gives each macro clock pin a leaf of its own; fed from the net above its parent, that leaf
# clocks the macro about one buffer stage ahead of its registers, which spares hold delay on every input
# because the macros need 50 ps of hold at every corner. The longer net above can break the tree's slew
# target, so the leaves on a net that does are put back.
proc clock_macros_early {needed} {
  set moves {}
  foreach inst [sort_by_name [[ord::get_db_block] getInsts]] {
    if {![is_macro [$inst getMaster]]} {
      continue
    }
    foreach clock_pin {clk wclk rclk} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set leaf [net_driver [$iterm getNet]]
      if {$leaf eq "" || [llength [[$iterm getNet] getITerms]] != 2} {
        puts "macro clock: [$inst getName]/$clock_pin has no leaf of its own, left as built"
        continue
      }
      set parent [net_driver [[[$leaf getInst] findITerm A] getNet]]
      if {$parent eq "" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]]} {
        puts "macro clock: [$inst getName]/$clock_pin has no buffer above its leaf, left as built"
        continue
      }
      set slack [macro_input_setup $inst $clock_pin]
      if {$slack < $needed} {
        puts [format "macro clock: %s/%s kept with its registers, input setup %.1f ps" [$inst getName] \
          $clock_pin $slack]
        continue
      }
      set input [[$leaf getInst] findITerm A]
      set parent_net [$input getNet]
      set upper_net [[[$parent getInst] findITerm A] getNet]
      $input disconnect
      $input connect $upper_net
      lappend moves [list $inst $clock_pin $slack $input $parent_net $upper_net]
    }
  }

  # Put back the leaves on a net whose slew at SS passes the tree's target
  estimate_parasitics -placement
  set over {}
  foreach move $moves {
    set upper_net [lindex $move 5]
    set worst 0.0
    foreach iterm [$upper_net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $::clock_tree_slew} {
      dict set over [$upper_net getName] $worst
    }
  }
  set early 0
  foreach move $moves {
    lassign $move inst clock_pin slack input parent_net upper_net
    if {[dict exists $over [$upper_net getName]]} {
      $input disconnect
      $input connect $parent_net
      puts [format "macro clock: %s/%s kept with its registers, %.1f ps of slew on %s when early" \
        [$inst getName] $clock_pin [dict get $over [$upper_net getName]] [$upper_net getName]]
      continue
    }
    puts [format "macro clock: %s/%s one level early, input setup %.1f ps before" [$inst getName] \
      $clock_pin $slack]
    incr early
  }

  # Remove the parent buffers left with no load
  set parents {}
  foreach move $moves {
    dict set parents [[lindex $move 4] getName] [lindex $move 4]
  }
  dict for {name parent_net} $parents {
    if {[llength [$parent_net getITerms]] == 1} {
      odb::dbInst_destroy [[net_driver $parent_net] getInst]
      odb::dbNet_destroy $parent_net
    }
  }
  return $early
}
