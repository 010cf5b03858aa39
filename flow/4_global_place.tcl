# First global placement

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/helpers.tcl

load_stage 3_scan_swap $slow_libs

# Place without timing, to give the scan chains their order
global_placement -density $place_density

# Hold each reset synchronizer beside its reset port
# The placer pulls a synchronizer towards its loads, and core_clk's stood 230 um from the west pin, where
# the wire cost the recovery check from core_rst_n about 120 ps. The synchronized reset has over 200 ps
# to spare, so the flops are fixed in the rows next to the pin and its wire is the one that grows. The
# clocked reset's first flop takes the pin on its data input, and its bound leaves it about 80 ps of wire.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set next_offset [dict create core_rst_n [dbu 2.0] mac_rst_n [dbu 2.0]]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fixed_overlap {x0 y0 x1 y1} {
  foreach box $::fixed_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [sort_by_name [$block getInsts]] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set port [pin_source_port $inst RESETN]
  if {$port ni {core_rst_n mac_rst_n}} {
    set port [pin_source_port $inst D]
  }
  if {$port ni {core_rst_n mac_rst_n}} {
    continue
  }
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set west [expr {[$port_box xMin] < [[$block getCoreArea] xMin]}]
  set width [[$inst getMaster] getWidth]
  set offset [dict get $next_offset $port]
  dict set next_offset $port [expr {$offset + $width + $site_width}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$port_y < [$row_box yMin] || $port_y >= [$row_box yMax]} {
      continue
    }
    if {$west} {
      set x [expr {[$row_box xMin] + $offset}]
    } else {
      set x [expr {[$row_box xMax] - $offset - $width}]
    }
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set step [expr {$west ? $site_width : -$site_width}]
    while {[fixed_overlap $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]} {
      set x [expr {$x + $step}]
      dict set next_offset $port [expr {[dict get $next_offset $port] + $site_width}]
    }
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    lappend fixed_boxes [list $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax]]
    puts [format "reset: %s fixed at x %.2f y %.2f beside %s" [$inst getName] [um $x] [um [$row_box yMin]] $port]
    break
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "no row beside $port for [$inst getName]"
  }
}
save_stage 4_global_place
