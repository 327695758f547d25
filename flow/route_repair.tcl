set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

set level $::env(LEVEL)
read_level $level 5_route
set top_layer [expr {$level eq "fle_slice" ? $slice_top_layer : $top_top_layer}]

# EXTRACTED TIMING
# The routed wires can break a slew or load limit that their global routes met. They are
# judged on the extraction, with the scan enable free as at the routing stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route.spef
foreach corner {slow fast} { read_spef -corner $corner $results/5_route.spef }
unset_case_analysis [get_ports scan_en]
report_stage route_repair_before $reports
set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_slack [worst_slack -min]
set_case_analysis 0 [get_ports scan_en]
set setup_slack [worst_slack -max]
puts [format "route repair start: %d slew and load violations, setup %.1f ps, hold %.1f ps" \
  $violations $setup_slack $hold_slack]

# REPAIR
# Only where a limit is broken or a slack is negative. The routed cells are locked, so that
# legalisation moves only the cells that the repair adds or resizes, and only the nets whose
# pins changed lose their wires.
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$violations > 0 || $setup_slack < 0 || $hold_slack < 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design
  repair_timing -hold -hold_margin 0
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 0
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched_nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq \
          [list [[$inst getMaster] getName] [$inst getLocation]]} { continue }
    incr changed
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
    }
  }
  foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route repair: $changed cells added, resized or moved, [dict size $touched_nets] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/route_repair_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -verbose 1
} else {
  puts "route repair: nothing to repair"
}
write_db $results/5_2_repair.odb
