# Each point sits on the M9 strap of its net nearest to its place on the feed lattice.
proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne $layer_name} { continue }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A place with no strap of its net within half a pitch gets no point. Points are in microns.
proc feed_lattice {net_name offset} {
  global feed_pitch
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [strap_boxes $net_name M9]
  set die [[ord::get_db_block] getDieArea]
  set points {}
  for {set y [expr {$offset + $feed_pitch / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
    for {set x [expr {$offset + $feed_pitch / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $feed_pitch}]} {
      set best ""
      set best_distance 1e9
      foreach box $boxes {
        lassign $box lx ly ux uy
        set cx [expr {($lx + $ux) / 2.0 / $dbu}]
        if {$y < $ly / double($dbu) || $y > $uy / double($dbu)} { continue }
        set distance [expr {abs($cx - $x)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $cx
        }
      }
      if {$best eq "" || $best_distance > $feed_pitch / 2} { continue }
      lappend points [list $best $y]
    }
  }
  return $points
}

proc write_feed_points {net_name offset file_name} {
  global feed_size supply_voltage
  set points [feed_lattice $net_name $offset]
  set out [open $file_name w]
  foreach point $points {
    lassign $point x y
    puts $out [format "%.3f, %.3f, %.3f, %.3f" $x $y $feed_size $supply_voltage]
  }
  close $out
  puts "$net_name: [llength $points] feed points"
}
