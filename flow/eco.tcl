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
# A round starts from the database of the round before, or from the frozen A0 level in the
# first round. That folder is only read, and the round writes to its own.
set round_results $::env(RESULTS_DIR)
set reports $round_results/reports
file mkdir $reports
set level $::env(LEVEL)
set results $::env(ECO_BASE_DIR)
read_level $level 6_final
set results $round_results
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
# A round repairs only the checks whose worst endpoint lies below its margin at the B0 period,
# in the functional mode. Shift runs at 10 ns and keeps the A0 repair. Hold is repaired
# before setup, and setup is looked at again after it. A hold repair of a level that meets
# the margin would still pad the endpoints just above it, with hundreds of buffers. The
# existing cells are locked, so that legalisation moves only the cells that the repair adds
# or resizes. Setup repair swaps no pins and skips the last-gasp pass, so that connections of
# existing cells and the clock tree stay as A0 froze them. It clones no gate and removes no
# buffer either, since both rewire nets of cells that the round does not count as touched and
# would not route again.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco start: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
set repair [expr {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin}]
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
  if {$hold_before < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 100
  }
  if {$setup_before < $eco_setup_margin || [worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 100 \
      -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# COUNTS
set added 0
set resized 0
set moved 0
set touched 0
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
    incr touched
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
incr touched $removed
set share [expr {100.0 * $touched / $start_cells}]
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

  # A round whose wires still break a rule stops here, because extraction of its shorts fails
  # later with a message that does not name the route.
  set drc_file [open $reports/eco_route_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc_file]]
  close $drc_file
  if {$violations > 0} {
    error "eco route: $violations violations left in $reports/eco_route_drc.rpt"
  }
}

# OUTPUTS
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
check_antennas -report_file $reports/eco_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $round_results/6_final.odb
write_def $round_results/final.def
write_verilog $round_results/final.v
write_sdc $round_results/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $round_results/final.spef
foreach corner {slow fast} { read_spef -corner $corner $round_results/final.spef }
report_stage eco_after $reports

# ROUND RECORD
# The rounds go on while an endpoint lies below a margin and the round before changed a cell.
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set met [expr {$setup_after >= $eco_setup_margin && $hold_after >= $eco_hold_margin}]
puts [format "eco end: setup %.1f ps, hold %.1f ps, margins %s" $setup_after $hold_after \
  [expr {$met ? "met" : "missed"}]]
set record [open $reports/eco_round.txt w]
puts $record "level $level"
puts $record "start $::env(ECO_BASE_DIR)"
puts $record "start_cells $start_cells"
puts $record "added $added"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "removed $removed"
puts $record "touched $touched"
puts $record [format "touched_pct %.2f" $share]
puts $record [format "setup_before_ps %.1f" $setup_before]
puts $record [format "hold_before_ps %.1f" $hold_before]
puts $record [format "setup_after_ps %.1f" $setup_after]
puts $record [format "hold_after_ps %.1f" $hold_after]
puts $record "margins_met $met"
close $record
