proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc is_tap {inst} {
  return [string match TAPCELL* [[$inst getMaster] getName]]
}

# Row pieces beside macros that are too short for the tap inserter get a tap in their
# middle, so that no cell is farther than the tap rule allows from one.
proc add_missing_taps {tap_master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_master_name]
  set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
  set taps_by_row {}
  foreach inst [$block getInsts] {
    if {[is_tap $inst]} {
      dict lappend taps_by_row [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
    }
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set covered 0
    if {[dict exists $taps_by_row $y]} {
      foreach x [dict get $taps_by_row $y] {
        if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
      }
    }
    if {$covered} { continue }
    set sites [expr {([$box xMax] - [$box xMin]) / $site_dbu}]
    set x [expr {[$box xMin] + ($sites / 2) * $site_dbu}]
    set inst [odb::dbInst_create $block $master "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
  puts "added $added taps to short rows"
}

# Standard-cell area over the rows, which cover the core less macros and their halos, and
# less the placement blockages
proc report_row_utilization {target} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [$box dx]
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      if {[$keep_out yMin] >= [$box yMax] || [$keep_out yMax] <= [$box yMin]} { continue }
      set overlap [expr {min([$keep_out xMax], [$box xMax]) - max([$keep_out xMin], [$box xMin])}]
      if {$overlap > 0} { set width [expr {$width - $overlap}] }
    }
    set row_area [expr {$row_area + double($width) * [$box dy]}]
  }
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_tap $inst]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set to_um2 [expr {1.0 / ($dbu * $dbu)}]
  set row_um2 [expr {$row_area * $to_um2}]
  set cell_um2 [expr {$cell_area * $to_um2}]
  set tap_um2 [expr {$tap_area * $to_um2}]
  set utilization [expr {100.0 * $cell_um2 / $row_um2}]
  puts [format "utilization: cells %.1f um2, taps %.1f um2, rows %.1f um2, %.1f%% (target %.1f%%)" \
          $cell_um2 $tap_um2 $row_um2 $utilization $target]
  puts [format "row area for the target: %.1f um2 (%+.1f um2)" \
          [expr {100.0 * $cell_um2 / $target}] [expr {100.0 * $cell_um2 / $target - $row_um2}]]
  return $utilization
}
