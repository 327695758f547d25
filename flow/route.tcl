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
read_level $level 4_cts
set top_layer [expr {$level eq "fle_slice" ? $slice_top_layer : $top_top_layer}]
set_route_adjustments $top_layer

# GLOBAL ROUTE
file delete -force $reports/route_congestion.rpt
global_route -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_before_repair $reports

# REPAIR ON GLOBAL ROUTES
# Slew and load first, then hold, both with the scan enable free, then setup in the functional
# mode. A held scan enable would leave its tree out of the slew repair, although its wires
# grow at routing.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage groute $reports
report_row_utilization $utilization_target
write_db $results/5_1_grt.odb

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must come back empty.
check_antennas -report_file $reports/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -verbose 1
write_db $results/5_route.odb
