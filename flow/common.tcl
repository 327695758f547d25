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

# Names in the database keep the escapes of bus brackets. Patterns are regular expressions on
# the plain hierarchical name.
proc insts_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Inclusive region: its cells stay inside the boxes, and other cells may still use them.
# Fixed cells (macros, taps) and cells of an earlier region stay out of the group.
proc guide_insts {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst getGroup] ne "NULL"} { continue }
    lappend cells $inst
  }
  if {[llength $cells] == 0} { error "region $name: no cell to guide" }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
      [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    set area [expr {$area + ($ux - $lx) * ($uy - $ly)}]
  }
  set group [odb::dbGroup_create $region $name]
  set cell_area 0.0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  puts [format "region %s: %d cells, %.1f um2 in %d boxes of %.1f um2" $name [llength $cells] \
          $cell_area [llength $boxes] $area]
}

proc guide_cells {name boxes patterns} {
  guide_insts $name $boxes [insts_matching $patterns]
}

# Cells of one group that share a signal net of a few pins with a cell of another
proc interface_insts {patterns other_patterns {max_pins 16}} {
  set inside {}
  foreach inst [insts_matching $patterns] { dict set inside [$inst getName] 1 }
  set outside {}
  foreach inst [insts_matching $other_patterns] { dict set outside [$inst getName] 1 }
  set found {}
  foreach name [dict keys $inside] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      set pins [$net getITerms]
      if {[llength $pins] > $max_pins} { continue }
      set crossing 0
      foreach pin $pins {
        if {[dict exists $outside [[$pin getInst] getName]]} { set crossing 1; break }
      }
      if {$crossing} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Cells of a group that lie nearer to the group's macros of one master than to those of
# another, counted in cells along nets of a few pins. A tie goes to the other master.
proc nearer_insts {insts master other_master {max_pins 16}} {
  set members {}
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} { dict set members [$inst getName] 1 }
  }
  foreach side {near far} master_name [list $master $other_master] {
    set depth($side) {}
    set frontier {}
    foreach inst $insts {
      if {[[$inst getMaster] getName] eq $master_name} { lappend frontier $inst }
    }
    set level 0
    while {[llength $frontier]} {
      incr level
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
          set pins [$net getITerms]
          if {[llength $pins] > $max_pins} { continue }
          foreach pin $pins {
            set name [[$pin getInst] getName]
            if {![dict exists $members $name] || [dict exists $depth($side) $name]} { continue }
            dict set depth($side) $name $level
            lappend next [$pin getInst]
          }
        }
      }
      set frontier $next
    }
  }
  set found {}
  foreach inst $insts {
    set name [$inst getName]
    if {![dict exists $depth(near) $name]} { continue }
    if {![dict exists $depth(far) $name] || [dict get $depth(near) $name] < [dict get $depth(far) $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc inst_box {name} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
               [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Timing summary of a stage, with its reports
proc report_stage {stage reports} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  puts "$stage timing:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# MEMORY CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked well before the
# registers that face them. Their clock pins are taken off the clock before the tree is built
# and get a buffer of their own afterwards, beside the pin and fed from a net one or more levels
# above the leaves, so that they are clocked about when the registers are. Hung on a leaf directly,
# the key macros' pins (up to 79 um from the nearest leaf driver) arrived 80 ps after the
# registers and pushed the slew on that leaf's registers past 60 ps at the typical corner.
proc detach_clock_pins {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} { continue }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    lappend detached [list [$inst getName] [$net getName]]
    $iterm disconnect
  }
  puts "detached [llength $detached] memory clock pins"
  return $detached
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Nets of the tree below a root net that reach register clock pins, through buffers only
proc clock_leaf_nets {root_net} {
  set leaves {}
  set queue [list $root_net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

# Nets that drive the buffers of the leaves
proc clock_branch_nets {leaves} {
  set branches {}
  foreach leaf $leaves {
    set driver [net_driver $leaf]
    if {$driver eq ""} { continue }
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} { dict set branches [$input getName] $input }
  }
  return [dict values $branches]
}

proc reattach_clock_pins {detached pin_name buffer_master {levels 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set branches_of {}
  set index 0
  foreach entry $detached {
    lassign $entry inst_name net_name
    if {![dict exists $branches_of $net_name]} {
      set branches [clock_leaf_nets [$block findNet $net_name]]
      for {set level 0} {$level < $levels} {incr level} {
        set branches [clock_branch_nets $branches]
      }
      dict set branches_of $net_name $branches
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach branch [dict get $branches_of $net_name] {
      lassign [[net_driver $branch] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $branch
        set best_distance $distance
      }
    }
    if {$best eq ""} { set best [$block findNet $net_name] }

    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set buffered [odb::dbNet_create $block "clknet_memory_$index"]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $buffered
    $iterm connect $buffered
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s on %s through %s, %.1f um from the branch driver" $inst_name $pin_name \
            [$best getName] [$buffer getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
}

# Design of a level after its clock tree, at both corners, with its port delays counted from
# the tree's mean arrival
proc read_level {level stage} {
  global results platform_dir slice_key_master slice_handle_master slice_park_master
  global top_stage_master slice_top_layer top_top_layer clock_wire_layer
  if {$level eq "fle_slice"} {
    read_kit_corners [list $slice_key_master $slice_handle_master $slice_park_master]
    set top_layer $slice_top_layer
  } else {
    read_kit_corners [list $top_stage_master] \
      [dict create slow $::env(SLICE_LIB) fast $::env(SLICE_LIB_FAST)]
    read_lef $::env(SLICE_LEF)
    set top_layer $top_top_layer
  }
  read_db $results/$stage.odb
  set ::clock_tree_built 1
  read_timing $::env(SDC)
  set_propagated_clock [all_clocks]
  set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
  set_wire_rc -clock -layer $clock_wire_layer
}

# The regions guide global placement only. Legalization and the repairs that follow may put
# new cells anywhere, which fences would refuse.
proc release_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}

proc set_route_adjustments {top_layer} {
  global route_adjustment
  set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
  foreach {layer share} $route_adjustment {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top} {
      set_global_routing_layer_adjustment $layer $share
    }
  }
}

# Cells made after the regions (scan ends, buffers) join the region that holds their place,
# else the nearest one.
proc join_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  if {![llength $regions]} { return }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} { continue }
    if {[[$inst getMaster] isBlock] || [string match TAP* [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e18
    foreach entry $regions {
      lassign $entry lx ly ux uy group
      set dx [expr {$x < $lx ? $lx - $x : ($x > $ux ? $x - $ux : 0)}]
      set dy [expr {$y < $ly ? $ly - $y : ($y > $uy ? $y - $uy : 0)}]
      if {$dx + $dy < $best_distance} {
        set best $group
        set best_distance [expr {$dx + $dy}]
      }
    }
    $best addInst $inst
    incr joined
  }
  puts "$joined new cells joined their regions"
}

# Rows that lie wholly inside a box go, with the taps on them
proc remove_rows {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] lx ly ux uy
  set removed 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $lx || [$row_box xMax] > $ux || [$row_box yMin] < $ly || [$row_box yMax] > $uy} {
      continue
    }
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      if {$y == [$row_box yMin] && $x >= [$row_box xMin] && $x < [$row_box xMax]} { odb::dbInst_destroy $inst }
    }
    odb::dbRow_destroy $row
    incr removed
  }
  puts "removed $removed rows"
}

# Lowest (or highest) place on the row grid, at or beyond y, where every signal pin of the
# master lands on a track of its layer. place_macro -exact keeps the place, and the router
# finds no access to a pin that lies between tracks.
proc track_aligned_y {master_name y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set pin_offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} { continue }
        dict set pin_offsets [$layer getName] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set row [lindex [$block getRows] 0]
  set row_y [lindex [$row getOrigin] 1]
  set row_step [[$row getSite] getHeight]
  set start [expr {round($y * $dbu)}]
  set steps [expr {$direction eq "up" ? int(ceil(double($start - $row_y) / $row_step))
                                      : int(floor(double($start - $row_y) / $row_step))}]
  set delta [expr {$direction eq "up" ? 1 : -1}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set candidate [expr {$row_y + $steps * $row_step}]
    set aligned 1
    dict for {layer_name offset} $pin_offsets {
      set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
      lassign [$grid getGridPatternY 0] origin - step
      if {($candidate + $offset - $origin) % $step != 0} { set aligned 0 }
    }
    if {$aligned} { return [expr {double($candidate) / $dbu}] }
    incr steps $delta
  }
  error "no place for $master_name near $y on both the row grid and the tracks"
}

# Signal pins of a placed macro whose centres miss the tracks of their (horizontal) layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} { continue }
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set y [expr {[lindex [$inst getLocation] 1] + $centre}]
        set grid [$block findTrackGrid $layer]
        lassign [$grid getGridPatternY 0] origin - step
        if {($y - $origin) % $step != 0} { incr off }
      }
    }
  }
  return $off
}

# The buffers that buffer_ports put on the ports stay through all later repairs, which
# would otherwise take some out and leave a port on logic.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "kept $kept port buffers"
}

# REVISION SETTINGS
# A revision that is laid out again from the RTL (C0) names a settings file of its own, which
# is read after every other settings file and changes only what that revision changes.
if {[info exists ::env(REVISION_SETTINGS)] && $::env(REVISION_SETTINGS) ne ""} {
  source $::env(REVISION_SETTINGS)
}
