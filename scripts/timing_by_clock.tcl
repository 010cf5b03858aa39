# Timing by clock

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/settings.tcl

proc fail {message} {
  puts "timing: FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Session inputs
set mode [setting TIMING_MODE func]
set corner [setting TIMING_CORNER SS]
set def_file [setting TIMING_DEF $pnr_dir/final.def]
set spef_file [setting TIMING_SPEF $project_dir/build/signoff/$top_module/parasitics/$corner.spef]
set out_dir [setting TIMING_OUT $project_dir/build/timing]/$mode/$corner
set path_count [setting TIMING_PATHS 0]
set min_correlation [setting TIMING_MIN_CORRELATION 0.9]
switch $corner {
  SS { set libs $slow_libs }
  TT { set libs $typical_libs }
  FF { set libs $fast_libs }
  default { fail "unknown corner $corner" }
}
switch $mode {
  func { set sdc_file $func_sdc }
  shift { set sdc_file $shift_sdc }
  default { fail "unknown mode $mode" }
}
file mkdir $out_dir
puts "timing: $mode at $corner, layout $def_file, parasitics $spef_file"

# Refuse missing parasitics or those of another design
if {![file readable $spef_file] || [file size $spef_file] == 0} {
  fail "no parasitics at $spef_file"
}
set stream [open $spef_file]
set spef_design ""
for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
  regexp {^\*DESIGN\s+"([^"]*)"} $text -> spef_design
}
close $stream
if {$spef_design ne $top_module} {
  fail "$spef_file holds the parasitics of design '$spef_design', not $top_module"
}

# Read the corner's views and the layout
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {![file readable $def_file]} {
  fail "no layout at $def_file"
}
read_def $def_file
set block [ord::get_db_block]
if {[$block getName] ne $top_module} {
  fail "$def_file holds [$block getName], not $top_module"
}
set dbu [$block getDbUnitsPerMicron]

# Apply the tool's own timer settings
set timing_hook [setting TIMING_HOOK ""]
if {$timing_hook ne ""} {
  source $timing_hook
}

# Note the routed length and fan-out of every net with a load, and count the driven nets without one
set layout_nets [dict create]
set unloaded_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  set drivers 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$loads + $drivers < 2} {
    incr unloaded_drivers $drivers
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  dict set layout_nets [plain [$net getName]] [list $length $loads]
}

# Count the outputs on no net at all, which the timer lists as bare drivers too
# Synthesis leaves some adders' sum outputs unconnected where only the carry is read.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isOutputSignal]} {
      incr unloaded_drivers
    }
  }
}

# Match the parasitics to the layout, net by net
# A SPEF of another layout names other nets, or puts its capacitance on other wires. The total capacitance of
# a net follows its routed length closely in the layout that it was extracted from, so a low correlation of the
# two over all nets marks parasitics of another route of the same netlist.
set spef_nets [dict create]
foreach text [split [exec grep -a {^\*D_NET } $spef_file] \n] {
  lassign $text keyword name total
  dict set spef_nets $name $total
}
set name_map [dict create]
set stream [open |[list grep -a -E {^\*[0-9]+ } $spef_file]]
while {[gets $stream text] >= 0} {
  set key [lindex $text 0]
  if {[dict exists $spef_nets $key]} {
    dict set name_map $key [plain [lindex $text 1]]
  }
}
close $stream
set unknown {}
set pairs {}
set matched [dict create]
dict for {key total} $spef_nets {
  set name [expr {[dict exists $name_map $key] ? [dict get $name_map $key] : [plain $key]}]
  if {![dict exists $layout_nets $name]} {
    lappend unknown $name
    continue
  }
  dict set matched $name 1
  set length [lindex [dict get $layout_nets $name] 0]
  if {$length > 0.0} {
    lappend pairs [list $length $total]
  }
}
set missing {}
dict for {name facts} $layout_nets {
  if {![dict exists $matched $name]} {
    lappend missing $name
  }
}
puts "timing: parasitics of [dict size $spef_nets] nets, layout has [dict size $layout_nets] nets with a load"
if {[llength $unknown]} {
  fail "[llength $unknown] nets of the parasitics are not in the layout (first: [lrange $unknown 0 2])"
}
if {[llength $missing]} {
  fail "[llength $missing] nets of the layout have no parasitics (first: [lrange $missing 0 2])"
}
set count [llength $pairs]
if {$count < 2} {
  fail "no routed nets to compare with the parasitics"
}
set sum_length 0.0
set sum_cap 0.0
foreach pair $pairs {
  lassign $pair length cap
  set sum_length [expr {$sum_length + $length}]
  set sum_cap [expr {$sum_cap + $cap}]
}
set mean_length [expr {$sum_length / $count}]
set mean_cap [expr {$sum_cap / $count}]
set cross 0.0
set spread_length 0.0
set spread_cap 0.0
foreach pair $pairs {
  lassign $pair length cap
  set cross [expr {$cross + ($length - $mean_length) * ($cap - $mean_cap)}]
  set spread_length [expr {$spread_length + ($length - $mean_length) ** 2}]
  set spread_cap [expr {$spread_cap + ($cap - $mean_cap) ** 2}]
}
set correlation [expr {$spread_length > 0 && $spread_cap > 0 ? $cross / sqrt($spread_length * $spread_cap) : 0.0}]
puts [format "timing: capacitance against routed length over %d nets: correlation %.4f (at least %.2f)" \
  $count $correlation $min_correlation]
if {$correlation < $min_correlation} {
  fail [format "the parasitics do not follow this layout's wires (correlation %.4f)" $correlation]
}

# Read the parasitics, the mode's constraints behind the tree, then the parasitics again
# The SDC measures each clock's mean register arrival for the port budgets, which needs the parasitics, and
# the timer keeps the reduced nets of that measurement, which a later set_load does not reach.
read_spef $spef_file
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
cd $project_dir
source $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef_file

# Refuse a loaded net that the parasitics left out
# Only the drivers of nets without a load may stay bare.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "cannot read the parasitic annotation report"
}
if {$partial_count > 0} {
  fail "$partial_count nets are only partly annotated"
}
if {$bare_count != $unloaded_drivers} {
  fail "$bare_count drivers have no parasitics, where $unloaded_drivers drive no load"
}
puts "timing: parasitics annotated, $bare_count drivers without a load left bare"

# Worst slack and total negative slack by capture clock
set summary [open $out_dir/summary.tsv w]
puts $summary [join {clock check worst_ps tns_ps failing_ends endpoint startpoint} \t]
proc worst_end {ends} {
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}
foreach {side check} {max setup min hold} {
  set overall [worst_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst [worst_end [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1 \
      -endpoint_path_count 1]]
    set failing [dict create]
    foreach end [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000000 \
        -endpoint_path_count 1 -slack_max 0] {
      set name [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $failing $name] || $slack < [dict get $failing $name]} {
        dict set failing $name $slack
      }
    }
    set tns 0.0
    foreach slack [dict values $failing] {
      set tns [expr {$tns + min($slack, 0.0)}]
    }
    if {$worst eq ""} {
      puts $summary [join [list $clock $check none 0 0 {} {}] \t]
      continue
    }
    puts $summary [join [list $clock $check [format %.4f [get_property $worst slack]] [format %.4f $tns] \
      [dict size $failing] [get_full_name [get_property $worst endpoint]] \
      [get_full_name [get_property $worst startpoint]]] \t]
    puts [format "timing: %-7s %-5s worst %10.2f ps, TNS %.2f ps over %d ends" $clock $check \
      [get_property $worst slack] $tns [dict size $failing]]
  }
  if {$overall ne ""} {
    puts $summary [join [list all $check [format %.4f [get_property $overall slack]] {} {} \
      [get_full_name [get_property $overall endpoint]] [get_full_name [get_property $overall startpoint]]] \t]
  }
}
close $summary

# Stage by stage, the worst setup paths to each clock
proc net_facts {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return [list {} 0 0.0]
  }
  set name [plain [get_full_name $net]]
  if {![dict exists $::layout_nets $name]} {
    return [list $name 0 0.0]
  }
  lassign [dict get $::layout_nets $name] length loads
  return [list $name $loads $length]
}

proc clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

if {$path_count > 0} {
  set paths [open $out_dir/paths.tsv w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set ends [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count $path_count \
      -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
    set seen [dict create]
    set rank 0
    foreach entry $ranked {
      set end [lindex $entry 1]
      set endpoint [get_property $end endpoint]
      set endpoint_name [get_full_name $endpoint]
      if {[dict exists $seen $endpoint_name] || $rank >= $path_count} {
        continue
      }
      dict set seen $endpoint_name 1
      incr rank
      set startpoint [get_property $end startpoint]
      set launch ""
      if {![get_property $startpoint is_port]} {
        set launch [clock_pin [get_property $startpoint instance]]
      }
      set launch_latency [expr {$launch eq "" ? "" : [format %.4f [get_property $launch arrival_max_rise]]}]
      set capture_latency [format %.4f [expr {[$end target_clk_delay] * 1e12}]]
      puts $paths [join [list path $clock $rank [format %.4f [get_property $end slack]] \
        [get_full_name $startpoint] $endpoint_name [$end check_role] [$end path_group_name] \
        $launch_latency $capture_latency [format %.4f [expr {[$end check_crpr] * 1e12}]] \
        [format %.4f [expr {[$end margin] * 1e12}]] [format %.4f [get_property $end required]]] \t]
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          set inst_name ""
          set master ""
        } else {
          set inst [get_property $pin instance]
          set inst_name [get_full_name $inst]
          set master [get_property $inst ref_name]
        }
        lassign [net_facts $pin] net loads length
        puts $paths [join [list point $clock $rank [get_full_name $pin] [get_property $pin direction] $inst_name \
          $master $net $loads [format %.2f $length] [format %.4f [get_property $point arrival]]] \t]
      }
    }
    puts "timing: $rank worst setup paths to $clock written"
  }
  close $paths
}

puts "timing: done $mode $corner"
