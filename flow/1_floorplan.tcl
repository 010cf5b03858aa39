# Floorplan

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

# Read the synthesized netlist
read_views $slow_libs
read_verilog $netlist
link_design $top_module
set block [ord::get_db_block]
set db [ord::get_db]

# Measure cells and macros, flops at their scan twins' size
set cell_area 0.0
set placed_area 0.0
set macro_area 0.0
set mux_master [$db findMaster $scan_mux_cell]
set mux_area [expr {[um [$mux_master getWidth]] * [um [$mux_master getHeight]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[is_macro $master]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [$db findMaster [scan_twin [$master getName]]]
  if {[is_flop $master] && $twin ne "NULL" && $twin ne $master} {
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  } elseif {[regexp {^DFFASRHQN} [$master getName]]} {
    set area [expr {$area + $mux_area}]
  }
  set placed_area [expr {$placed_area + $area}]
}

# Size the core at the starting utilization, die 1.4 times as wide as tall
set core_target [expr {($placed_area + $macro_area) / $start_utilization}]
set site NULL
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
    break
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set a $aspect_ratio
set m $core_margin
set core_height [expr {(-2.0 * $m * ($a - 1) + sqrt(4.0 * $m * $m * ($a - 1) ** 2 + 4.0 * $a * $core_target)) / (2.0 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set x_step [expr {2 * $site_width}]
set core_width [expr {round(($a * ($core_height + 2 * $m) - 2 * $m) / $x_step) * $x_step}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "outline: die %.3f x %.3f um from the areas" $die_width $die_height]
# From RTL freeze the die is the one recorded in the settings, whatever the netlist's areas give now
if {$frozen_die ne "none"} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  puts [format "outline: die %.3f x %.3f um, frozen at RTL freeze" $die_width $die_height]
}
set utilization [expr {($placed_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: cells %.1f um2 (%.1f as synthesized), macros %.1f um2" $placed_area $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, ratio %.3f, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}] [expr {100 * $utilization}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $tracks_script
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Group the macros by lane and role
set lanes {}
foreach inst [$block getInsts] {
  if {![is_macro [$inst getMaster]]} {
    continue
  }
  set lane [lane_of $inst]
  if {$lane < 0} {
    error "macro [$inst getName] belongs to no lane"
  }
  dict lappend lanes $lane [macro_role $inst] $inst
}
if {[lsort [dict keys $lanes]] ne {0 1}} {
  error "expected lanes 0 and 1, found [dict keys $lanes]"
}

# Order the columns west to east in data-flow order, each with its pin edge and whether a channel follows
# The banks face east, the way the data flows, up to the egress buffer. Its four banks stand in two stacks
# of two that face each other across the channel of the buffer's writer and reader, and the channel east
# of them holds the mac_clk output registers at the egress pins.
proc lane_columns {roles} {
  set by_role {}
  foreach {role inst} $roles {
    dict lappend by_role $role $inst
  }
  foreach role {descriptor staging session egress} {
    dict set by_role $role [sort_by_name [dict get $by_role $role]]
  }
  set staging [dict get $by_role staging]
  set egress [dict get $by_role egress]
  if {[llength [dict get $by_role descriptor]] != 2 || [llength $staging] != 4
      || [llength [dict get $by_role session]] != 1 || [llength $egress] != 4} {
    error "unexpected macros in a lane: $by_role"
  }
  return [list \
    [list [dict get $by_role descriptor] east 1] \
    [list [lindex $staging 0] east 1] [list [lindex $staging 1] east 1] \
    [list [lindex $staging 2] east 1] [list [lindex $staging 3] east 1] \
    [list [dict get $by_role session] east 1] \
    [list [lrange $egress 0 1] east 1] [list [lrange $egress 2 3] west 1]]
}

# Share the free width among the channels that the pin edges face
set x_start [expr {$keepout_size + $macro_halo}]
set columns0 [lane_columns [dict get $lanes 0]]
set macro_width 0.0
set channels 0
foreach column $columns0 {
  set master [[lindex $column 0 0] getMaster]
  set macro_width [expr {$macro_width + [um [$master getWidth]]}]
  incr channels [lindex $column 2]
}
set channel [expr {floor(($core_x1 - $x_start - $macro_width) / $channels / $x_step) * $x_step}]
puts [format "macros: %.2f um of columns, %d channels of %.2f um" $macro_width $channels $channel]
if {$channel < $min_channel} {
  error "channels of $channel um are narrower than $min_channel um"
}

# Place lane 0 along the south edge and lane 1 mirrored along the north edge
# Macro origins sit on the M4 track pitch so that every pin lands on a track. Each pin edge also sits on
# an M5 track: where a track fell inside the edge pins, the router's vias to them broke spacing to the
# macro's supply stripes (270 markers at one egress column). Stacked macros keep both halos between
# them, because a pin at the top of the lower one broke spacing to the upper one where they touched.
set pin_pitch [um [[[$db getTech] findLayer $pin_layer_horizontal] getPitchY]]
set edge_grid [$block findTrackGrid [[$db getTech] findLayer $pin_layer_vertical]]
lassign [$edge_grid getGridPatternX 0] edge_origin edge_count edge_step
set edge_origin [um $edge_origin]
set edge_step [um $edge_step]
foreach lane {0 1} {
  set x $x_start
  foreach column [lane_columns [dict get $lanes $lane]] {
    lassign $column insts side channel_after
    set width [um [[[lindex $insts 0] getMaster] getWidth]]
    set edge [expr {$side eq "west" ? $x : $x + $width}]
    set x [expr {$x + round(($edge - $edge_origin) / $edge_step) * $edge_step + $edge_origin - $edge}]
    set stack_height 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set width [um [$master getWidth]]
      set height [um [$master getHeight]]
      if {$lane == 0} {
        set orient [expr {$side eq "west" ? "R0" : "MY"}]
        set y [expr {ceil(($core_y0 + $stack_height) / $pin_pitch) * $pin_pitch}]
      } else {
        set orient [expr {$side eq "west" ? "MX" : "R180"}]
        set y [expr {floor(($core_y1 - $stack_height - $height) / $pin_pitch) * $pin_pitch}]
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      set stack_height [expr {$stack_height + $height + 2 * $macro_halo}]
    }
    set x [expr {$x + $width + $channel_after * $channel}]
  }
}

# Report the macros as placed
foreach inst [sort_by_name [$block getInsts]] {
  if {[is_macro [$inst getMaster]]} {
    set box [$inst getBBox]
    puts [format "macro %-48s %-20s %-5s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [macro_role $inst] \
      [$inst getOrient] [pin_edge [$inst getOrient]] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

# Keep the southwest corner free of cells, rows and lower routing
set keepout [list 0 0 [dbu $keepout_size] [dbu $keepout_size]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [lindex $keepout 3] || [$box xMin] >= [lindex $keepout 2]} {
    continue
  }
  set name [$row getName]
  set origin_y [$box yMin]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set x0 [expr {int(ceil(double([lindex $keepout 2] - [$box xMin]) / $step)) * $step + [$box xMin]}]
  set sites [expr {([$box xMax] - $x0) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x0 $origin_y $orient HORIZONTAL $sites $step
}

# Cut rows at the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Tap the short rows beside macros that tapcell leaves bare
set tap [$db findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bare 1
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set bare 0
        break
      }
    }
  }
  if {$bare && [$box dx] >= [$tap getWidth]} {
    set inst [odb::dbInst_create $block $tap "TAP_short_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $added added in short rows"

# Place the pins by side, or where the frozen pin order puts them
# The placer of pins follows the netlist, so a changed netlist had moved 256 west pins by up to 10 um.
if {$frozen_pins eq "none"} {
  source $flow_dir/pin_sides.tcl
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.096 -corner_avoidance 2
} else {
  set listed [dict create]
  set stream [open $frozen_pins]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+(west|east|north|south)\s+([\d.]+)\s+(M\d+)\s+([\d.]+)\s*$} $line -> name edge position layer width]} {
      dict set listed $name [list $edge $position $layer $width]
    }
  }
  close $stream
  set die [$block getDieArea]
  set die_width [um [$die xMax]]
  set die_height [um [$die yMax]]
  set depth 0.084
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed $name]} {
      error "pins: $name is not in $frozen_pins"
    }
    lassign [dict get $listed $name] edge position layer width
    switch $edge {
      west {set location [list [expr {$depth / 2}] $position]; set size [list $depth $width]}
      east {set location [list [expr {$die_width - $depth / 2}] $position]; set size [list $depth $width]}
      north {set location [list $position [expr {$die_height - $depth / 2}]]; set size [list $width $depth]}
      south {set location [list $position [expr {$depth / 2}]]; set size [list $width $depth]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    dict unset listed $name
    incr placed
  }
  if {[dict size $listed] > 0} {
    error "pins: [dict size $listed] listed pins have no port, such as [lindex [dict keys $listed] 0]"
  }
  puts "pins: $placed placed from [file tail $frozen_pins]"
}

# Keep signals on M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: utilization %.2f%% of %.1f um2 core" [expr {100 * $utilization}] [expr {$core_width * $core_height}]]
save_stage 1_floorplan 1
