# Hand-off abstract and netlists

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

set handoff_dir [setting HANDOFF_DIR $project_dir/build/handoff]
file mkdir $handoff_dir
read_db $pnr_dir/10_eco.odb
set block [ord::get_db_block]
set die [$block getDieArea]
puts "handoff: final layout, die [um [$die dx]] x [um [$die dy]] um"

# Give the supply pins the M8 straps as well as the M9 ones
# The grid names only M9 as pin layer, and the chip mesh may join the block on either layer. Signals
# stay on M7 and below, as the final layout check holds.
foreach net {VDD VSS} {
  set bpin [lindex [[$block findBTerm $net] getBPins] 0]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set straps {}
  foreach box [$bpin getBoxes] {
    dict incr straps [[$box getTechLayer] getName]
  }
  puts "handoff: $net pin straps $straps"
  if {![dict exists $straps M8] || ![dict exists $straps M9]} {
    puts "handoff: FAIL $net has no strap on M8 or M9"
    exit 1
  }
}

# Check the keep-out's routing blockages
set corner [dbu $keepout_size]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $corner && [$box yMax] >= $corner} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set unblocked {}
foreach layer $keepout_layers {
  if {$layer ni $blocked} {
    lappend unblocked $layer
  }
}
if {[llength $unblocked] > 0} {
  puts "handoff: FAIL no routing blockage for the keep-out on $unblocked"
  exit 1
}

# Take the blockages off the loaded layout, so that the raw abstract holds the block's own shapes alone
# The layout is not written back.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $keepout_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
set raw_lef $handoff_dir/order_encoder.raw.lef
write_abstract_lef $raw_lef

proc lef_rect {x0 y0 x1 y1} {
  return [format "     RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
}

# Give the footprint without the keep-out, so that the chip can place its monitor there
# A chip whose technology LEF has no OVERLAP layer drops these shapes and sees the full rectangle.
set right [um [$die xMax]]
set top [um [$die yMax]]
set footprint [list [lef_rect $keepout_size 0 $right $keepout_size] [lef_rect 0 $keepout_size $right $top]]

# Close every signal layer inside a ring along the edges, and leave the keep-out open on its layers
# Only the shapes that reach into the ring are kept, so that the pins stay reachable from outside and the
# file stays small. M8 and M9 hold only the supply pins, and the implant layers are no concern of the top.
set edge_ring 1.0
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set inner [list $edge_ring $edge_ring [expr {$right - $edge_ring}] [expr {$top - $edge_ring}]]
lassign $inner left bottom inner_right inner_top
set shapes [dict create]
foreach layer $obstruction_layers {
  if {$layer in $keepout_layers} {
    dict set shapes $layer [list [lef_rect $keepout_size $bottom $inner_right $keepout_size] \
      [lef_rect $left $keepout_size $inner_right $inner_top]]
  } else {
    dict set shapes $layer [list [lef_rect {*}$inner]]
  }
}

# Copy the pins, and of the obstructions only those of the signal layers that reach into the ring
# Any pin or shape of the block on the keep-out's layers inside it stops the hand-off, because the
# abstract leaves that area open.
set stream [open $raw_lef]
set lines [split [read $stream] "\n"]
close $stream
set in_obs 0
set layer ""
set kept 0
set intruders {}
set body {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    continue
  }
  # Write the footprint in an OBS of its own, because a reader that lacks the OVERLAP layer drops every
  # shape of the OBS that names it, the signal layers' too.
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    lappend body "  OBS"
    dict for {name rects} $shapes {
      lappend body "    LAYER $name ;" {*}$rects
    }
    lappend body $line "  OBS" "    LAYER OVERLAP ;" {*}$footprint $line
    set in_obs 0
    continue
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*POLYGON} $line]} {
    puts "handoff: FAIL polygon in the raw abstract, which this script does not read: $line"
    exit 1
  }
  set is_rect [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]
  if {$is_rect && $layer in $keepout_layers && $x0 < $keepout_size && $y0 < $keepout_size && $x1 > 0 && $y1 > 0} {
    lappend intruders "$layer $x0 $y0 $x1 $y1"
  }
  if {!$in_obs} {
    lappend body $line
  } elseif {$is_rect && $layer in $obstruction_layers} {
    set rect [lef_rect $x0 $y0 $x1 $y1]
    if {($x0 < $left || $y0 < $bottom || $x1 > $inner_right || $y1 > $inner_top) && $rect ni [dict get $shapes $layer]} {
      dict lappend shapes $layer $rect
      incr kept
    }
  }
}
if {[llength $intruders] > 0} {
  puts "handoff: FAIL [llength $intruders] block shapes on $keepout_layers in the keep-out, first [lrange $intruders 0 4]"
  exit 1
}
set stream [open $handoff_dir/order_encoder.lef w]
puts $stream [join $body "\n"]
close $stream
file delete $raw_lef
puts "handoff: wrote order_encoder.lef, $obstruction_layers closed inside a $edge_ring um ring with $kept shapes\
  in it, $keepout_layers open over the $keepout_size um keep-out, footprint without it"

# Write the netlist with the fill and tap cells, for LVS, and without them, for timing
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $handoff_dir/order_encoder.physical.v
write_verilog -remove_cells $physical_only $handoff_dir/order_encoder.v
puts "handoff: wrote order_encoder.physical.v and order_encoder.v without the [llength $physical_only] physical-only masters"

# List every signal pin with its edge, place along the edge, layer and width
set stream [open $handoff_dir/pin_order.csv w]
puts $stream "port,edge,position_um,layer,width_um,x_um,y_um"
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
      set edge west
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
    } else {
      puts "handoff: FAIL pin [$bterm getName] is not on the die edge"
      exit 1
    }
    if {$edge in {west east}} {
      set position [expr {$y - [um [$die yMin]]}]
      set width [um [$box dy]]
    } else {
      set position [expr {$x - [um [$die xMin]]}]
      set width [um [$box dx]]
    }
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    puts $stream [format "%s,%s,%.3f,%s,%.3f,%.3f,%.3f" [$bterm getName] $edge $position $layer $width $x $y]
    incr count
  }
}
close $stream
puts "handoff: wrote pin_order.csv with $count pins"
