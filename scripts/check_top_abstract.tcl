set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl
source $script_dir/../flow/settings/floorplan.tcl
source $script_dir/../flow/settings/ir.tcl

set lef $::env(LEF)
set def $::env(DEF)
set label [file tail $lef]
set faults 0

proc fail {message} {
  global label
  puts "FAIL top abstract ($label): $message"
  exit 1
}

proc fault {message} {
  global faults
  if {$faults < 20} { puts "fault: $message" }
  incr faults
}

foreach file [list $lef $def $::env(TECH_LEF) $::env(SLICE_LEF)] {
  if {![file readable $file]} { fail "missing $file" }
}

# LEF AND ROUTED DEF
# The technology LEF is a run-time copy that declares the overlap layer.
read_lef $::env(TECH_LEF)
foreach cell_lef $cell_lefs { read_lef $cell_lef }
read_lef $lef_dir/$top_stage_master.lef
read_lef $::env(SLICE_LEF)
read_lef $lef
set master [[ord::get_db] findMaster fle_top]
if {$master eq "NULL"} { fail "no macro fle_top in $lef" }
read_def $def
set block [ord::get_db_block]
set die [$block getDieArea]

proc box_set {boxes} {
  set set ""
  foreach box $boxes {
    set piece [odb::newSetFromRect {*}$box]
    set set [expr {$set eq "" ? $piece : [odb::orSet $set $piece]}]
  }
  return $set
}

proc set_area {set} {
  if {$set eq ""} { return 0 }
  set area 0
  foreach rect [odb::getRectangles $set] { set area [expr {$area + double([$rect dx]) * [$rect dy]}] }
  return $area
}

proc same_region {first second} {
  if {$first eq "" || $second eq ""} { return [expr {$first eq $second}] }
  return [expr {[set_area [odb::subtractSet $first $second]] == 0
                && [set_area [odb::subtractSet $second $first]] == 0}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# OUTLINE AND NOTCH
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
}
set die_points {}
set polygon_points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$polygon_points size]} {incr i} {
  set point [$polygon_points get $i]
  lappend die_points [list [$point getX] [$point getY]]
}
set xs [lsort -integer -unique [lmap point $die_points {lindex $point 0}]]
set ys [lsort -integer -unique [lmap point $die_points {lindex $point 1}]]

# The L is made of the grid cells of the die polygon's own coordinates that lie inside it.
proc inside {x y points} {
  set crossings 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {$x1 != $x2 || $x1 > $x} { continue }
    if {($y1 < $y && $y2 > $y) || ($y2 < $y && $y1 > $y)} { incr crossings }
  }
  return [expr {$crossings % 2}]
}
set die_cells {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set xl [lindex $xs $i]; set xh [lindex $xs [expr {$i + 1}]]
    set yl [lindex $ys $j]; set yh [lindex $ys [expr {$j + 1}]]
    if {[inside [expr {($xl + $xh) / 2.0}] [expr {($yl + $yh) / 2.0}] $die_points]} {
      lappend die_cells [list $xl $yl $xh $yh]
    }
  }
}
set die_region [box_set $die_cells]
set notch_region [odb::subtractSet [box_set [list [box_of $die]]] $die_region]
if {[set_area $notch_region] == 0} { fail "the routed die has no notch" }

# Obstructions by layer
set obstructions {}
foreach obstruction [$master getObstructions] {
  dict lappend obstructions [[$obstruction getTechLayer] getName] [box_of $obstruction]
}
if {![dict exists $obstructions OVERLAP]} {
  fault "no overlap shape"
} elseif {![same_region [box_set [dict get $obstructions OVERLAP]] $die_region]} {
  fault "overlap shape differs from the die's L"
}
set lef_notch [odb::subtractSet [box_set [list [list 0 0 [$master getWidth] [$master getHeight]]]] \
                 [box_set [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}]]]
if {![same_region $lef_notch $notch_region]} {
  fault "notch of the abstract differs from the die's"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $obstructions $layer]} {
    fault "$layer is not blocked"
  } elseif {![same_region [box_set [dict get $obstructions $layer]] $die_region]} {
    fault "$layer is not blocked over exactly the L"
  }
}

# Upper layers: exactly the straps of the routed grid
foreach layer {M8 M9} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend straps [box_of $box] }
      }
    }
  }
  set drawn [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  if {![same_region [box_set $drawn] [box_set $straps]]} {
    fault "$layer obstructions differ from the routed straps"
  }
}

# SIGNAL PINS
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
}
set edges {west 0 south 0 east 0 north 0}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr signal_pins
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
      foreach {edge test} [list west [expr {[$box xMin] == [$die xMin]}] south [expr {[$box yMin] == [$die yMin]}] \
                             east [expr {[$box xMax] == [$die xMax]}] north [expr {[$box yMax] == [$die yMax]}]] {
        if {$test} { dict incr edges $edge }
      }
    }
  }
  if {![dict exists $lef_pins $name]} {
    fault "pin $name is missing"
    continue
  }
  lassign [dict get $lef_pins $name] type direction lef_shapes
  if {$lef_shapes ne [lsort $shapes]} { fault "pin $name: $lef_shapes in the abstract, [lsort $shapes] routed" }
  if {$direction ne [$bterm getIoType]} { fault "pin $name: direction $direction, routed [$bterm getIoType]" }
  dict unset lef_pins $name
}

# SUPPLY PINS
# Every feed point lies on an M9 strap of its own net and is as wide as the IR settings say.
set feed_dbu [expr {round($feed_size * [$block getDbUnitsPerMicron])}]
set supply_counts {}
foreach net {VDD VSS} {
  if {![dict exists $lef_pins $net]} {
    fault "supply pin $net is missing"
    continue
  }
  lassign [dict get $lef_pins $net] type direction shapes
  dict unset lef_pins $net
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps [box_of $box] }
    }
  }
  set strap_region [box_set $straps]
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh
    if {$layer ne "M9" || $xh - $xl != $feed_dbu || $yh - $yl != $feed_dbu} {
      fault "$net point $shape is no $feed_size um square on M9"
    } elseif {[set_area [odb::subtractSet [odb::newSetFromRect $xl $yl $xh $yh] $strap_region]] > 0} {
      fault "$net point $shape is off its straps"
    }
  }
  dict set supply_counts $net [llength $shapes]
}
foreach name [dict keys $lef_pins] { fault "pin $name is not in the routed DEF" }

# RESULT
puts "top abstract $label: $signal_pins signal pins (west [dict get $edges west], south [dict get $edges south],\
 east [dict get $edges east], north [dict get $edges north]), [dict get $supply_counts VDD] VDD and\
 [dict get $supply_counts VSS] VSS feed points"
if {$faults > 0} { fail "$faults faults against [file tail $def]" }
puts "PASS top abstract $label: pins, outline, notch and blocked layers as routed"
