set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/ir.tcl
source $flow_dir/top/feed_points.tcl

set layout $::env(LAYOUT_DIR)
set output $::env(OUTPUT)

# ROUTED TOP
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lef_dir/$top_stage_master.lef
read_lef $::env(SLICE_LEF)
read_def $layout/final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [string trimright [string trimright [format "%.4f" [expr {double($value) / $dbu}]] 0] .]
}
proc rect_text {xl yl xh yh} {
  return "RECT [um $xl] [um $yl] [um $xh] [um $yh] ;"
}

# OUTLINE
# The die is the L, and its bounding box is the macro's size. The rectangles of the L are
# taken from the die polygon, so that the notch stays open on every blocked layer.
set die [$block getDieArea]
set outline_points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend outline_points [$point getX] [$point getY]
}
# A closed polygon repeats its first corner
if {[lrange $outline_points 0 1] eq [lrange $outline_points end-1 end]} {
  set outline_points [lrange $outline_points 0 end-2]
}
set corners [expr {[llength $outline_points] / 2}]
if {$corners != 6} { error "die area of $corners corners, the L has 6" }
set outline_set ""
set outline_rects {}
set xs [lsort -integer -unique [lmap {x y} $outline_points {set x}]]
set ys [lsort -integer -unique [lmap {x y} $outline_points {set y}]]
# Each cell of the grid of the polygon's own coordinates is inside or outside, judged at
# its centre by crossings of the vertical edges to the left of it.
proc inside_outline {x y} {
  global outline_points
  set crossings 0
  set count [expr {[llength $outline_points] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $outline_points [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
    lassign [lrange $outline_points [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
    if {$x1 != $x2 || $x1 > $x} { continue }
    if {($y1 < $y && $y2 > $y) || ($y2 < $y && $y1 > $y)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set xl [lindex $xs $i]; set xh [lindex $xs [expr {$i + 1}]]
    set yl [lindex $ys $j]; set yh [lindex $ys [expr {$j + 1}]]
    if {[inside_outline [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}]]} {
      set cell [odb::newSetFromRect $xl $yl $xh $yh]
      set outline_set [expr {$outline_set eq "" ? $cell : [odb::orSet $outline_set $cell]}]
    }
  }
}
# The south row first, then the north-west part above it
foreach rect [odb::getRectangles $outline_set] {
  lappend outline_rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
set outline_rects [lsort -index 1 -integer $outline_rects]

# SIGNAL PINS
set pins {}
set edge_count {west 0 south 0 east 0 north 0 other 0}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set type [$bterm getSigType]
  if {$type in {POWER GROUND}} { continue }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box xMin] == [$die xMin]} {
        dict incr edge_count west
      } elseif {[$box yMin] == [$die yMin]} {
        dict incr edge_count south
      } elseif {[$box xMax] == [$die xMax]} {
        dict incr edge_count east
      } elseif {[$box yMax] == [$die yMax]} {
        dict incr edge_count north
      } else {
        dict incr edge_count other
      }
    }
  }
  if {$shapes eq ""} { error "pin [$bterm getName] has no shape in the DEF" }
  lappend pins [list [$bterm getName] [$bterm getIoType] $type $shapes]
}

# SUPPLY STRAPS
# M8 and M9 carry only the mesh. Its straps are blocked as drawn and the space between them
# stays open for the chip.
proc strap_rects {net_name layer_name} {
  return [lsort -unique [strap_boxes $net_name $layer_name]]
}

# FEED POINTS
# The supply pins are the points where the drop analysis feeds each rail, as squares in
# database units.
proc feed_squares {net_name offset} {
  global feed_size dbu
  set half [expr {round($feed_size * $dbu / 2)}]
  set squares {}
  foreach point [feed_lattice $net_name $offset] {
    lassign $point x y
    set xc [expr {round($x * $dbu)}]
    set yc [expr {round($y * $dbu)}]
    lappend squares [list [expr {$xc - $half}] [expr {$yc - $half}] [expr {$xc + $half}] [expr {$yc + $half}]]
  }
  return $squares
}
set supply_points [dict create VDD [feed_squares VDD 0.0] VSS [feed_squares VSS [expr {$feed_pitch / 2}]]]

# LEF
set out [open $output w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO fle_top"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN fle_top 0 0 ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

foreach pin $pins {
  lassign $pin name direction type shapes
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $type ;"
  puts $out "    PORT"
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    puts $out "      LAYER $layer ;"
    puts $out "        [rect_text $xl $yl $xh $yh]"
  }
  puts $out "    END"
  puts $out "  END $name"
}

foreach {net use} {VDD POWER VSS GROUND} {
  puts $out "  PIN $net"
  puts $out "    DIRECTION INOUT ;"
  puts $out "    USE $use ;"
  puts $out "    PORT"
  puts $out "      LAYER M9 ;"
  foreach point [dict get $supply_points $net] {
    puts $out "        [rect_text {*}$point]"
  }
  puts $out "    END"
  puts $out "  END $net"
}

# The L on the overlap layer tells the chip's placer where the block is, so that the crypto
# block may sit in the notch. The chip's technology LEF must declare OVERLAP, which the
# kit's leaves commented out.
puts $out "  OBS"
puts $out "    LAYER OVERLAP ;"
puts $out "      POLYGON [join [lmap value $outline_points {um $value}]] ;"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts $out "    LAYER $layer ;"
  foreach rect $outline_rects { puts $out "      [rect_text {*}$rect]" }
}
set strap_count 0
foreach layer {M8 M9} {
  puts $out "    LAYER $layer ;"
  foreach net {VDD VSS} {
    foreach rect [strap_rects $net $layer] {
      puts $out "      [rect_text {*}$rect]"
      incr strap_count
    }
  }
}
puts $out "  END"
puts $out "END fle_top\n\nEND LIBRARY"
close $out

# SUMMARY
puts "lef $output: [llength $pins] signal pins, [join [lmap {edge count} $edge_count {expr {"$edge $count"}}] {, }]"
puts "lef $output: [llength [dict get $supply_points VDD]] VDD and [llength [dict get $supply_points VSS]] VSS feed points, $strap_count M8 and M9 straps"
puts "lef $output: outline [llength $outline_rects] rectangles, size [um [$die xMax]] x [um [$die yMax]]"
