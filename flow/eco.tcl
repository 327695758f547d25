set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/eco.tcl
source $flow_dir/common.tcl
set_thread_count 8

# BASE DATABASE
# The frozen A0 database is read from its own folder and never written. Everything that
# this round produces goes to the B0 folder.
set eco_results $::env(RESULTS_DIR)
set reports $eco_results/reports
file mkdir $reports
set level $::env(LEVEL)
set results $::env(ECO_BASE_DIR)
read_level $level 6_final
set results $eco_results
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_BASE_DIR)/final.spef }
report_stage eco_before $reports

# START STATE
# Name, master and place of every standard cell, to count what the round touches.
set block [ord::get_db_block]
set start {}
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [is_tap $inst]} { continue }
  dict set start [$inst getName] [list [$master getName] [$inst getLocation]]
  incr start_cells
}

# REPAIR
# A round repairs only where the base misses the B0 period or the round's margins, in the
# functional mode. Shift runs at 10 ns and keeps the A0 repair. Hold is repaired before
# setup. The existing cells are locked, so that legalisation moves only the cells that the
# repair adds or resizes.
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco start: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
set repair [expr {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin}]
if {$repair} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 100
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 100
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# COUNTS
set added 0
set resized 0
set moved 0
set touched_nets {}
set now {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [is_tap $inst]} { continue }
  set name [$inst getName]
  dict set now $name 1
  set changed 0
  if {![dict exists $start $name]} {
    incr added
    set changed 1
  } else {
    lassign [dict get $start $name] start_master start_location
    if {$start_master ne [$master getName]} {
      incr resized
      set changed 1
    }
    if {$start_location ne [$inst getLocation]} {
      incr moved
      set changed 1
    }
  }
  if {$changed} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} { dict set touched_nets [$net getName] $net }
    }
  }
}
set removed 0
dict for {name data} $start {
  if {![dict exists $now $name]} { incr removed }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $touched / $start_cells}]
set counts [open $reports/eco_counts.txt w]
puts $counts "level $level"
puts $counts "start_cells $start_cells"
puts $counts "added $added"
puts $counts "resized $resized"
puts $counts "moved $moved"
puts $counts "removed $removed"
puts $counts [format "touched_pct %.2f" $share]
close $counts
puts [format "eco cells: %d added, %d resized, %d moved, %d removed of %d (%.2f%%)" \
  $added $resized $moved $removed $start_cells $share]

# ROUTING
# Only the nets whose pins changed lose their wires. Without a repair the routed database
# passes unchanged.
if {$repair} {
  foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set top_layer [expr {$level eq "fle_slice" ? $slice_top_layer : $top_top_layer}]
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -verbose 1
}

# OUTPUTS
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
check_antennas -report_file $reports/eco_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $eco_results/6_final.odb
write_def $eco_results/final.def
write_verilog $eco_results/final.v
write_sdc $eco_results/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/final.spef
foreach corner {slow fast} { read_spef -corner $corner $eco_results/final.spef }
report_stage eco_after $reports
