set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/ir.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_kit [list $top_stage_master]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $results/[expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_pdn"}].odb
read_timing $::env(SDC)
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# MACRO POWER
set slice_mw [expr {$slice_logic_mw + $slice_clock_tree_mw
                    + 4 * [dict get $sram_mw fakeram_256x128] + 4 * [dict get $sram_mw fakeram7_256x32]
                    + [dict get $sram_mw fakeram7_64x28]}]
foreach name [macros_of $top_slice_master] {
  set_pdnsim_inst_power -inst $name -power [expr {$slice_mw * 1e-3}]
}
foreach name [macros_of $top_stage_master] {
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $sram_mw $top_stage_master] * 1e-3}]
}
puts [format "slice power for the drop analysis: %.1f mW" $slice_mw]

# FEED POINTS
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

proc write_feed_points {net_name offset file_name} {
  global feed_pitch feed_size supply_voltage
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [strap_boxes $net_name M9]
  set die [[ord::get_db_block] getDieArea]
  set points 0
  set out [open $file_name w]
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
      puts $out [format "%.3f, %.3f, %.3f, %.3f" $best $y $feed_size $supply_voltage]
      incr points
    }
  }
  close $out
  puts "$net_name: $points feed points"
}

write_feed_points VDD 0.0 $results/VDD.vsrc
write_feed_points VSS [expr {$feed_pitch / 2}] $results/VSS.vsrc

# STATIC DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $reports/ir_$net.csv \
    -enable_em -em_outfile $reports/em_$net.csv
}
