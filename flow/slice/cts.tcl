set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

set memory_masters [list $slice_key_master $slice_handle_master $slice_park_master]
read_kit_corners $memory_masters
read_db $results/3_place.odb
read_timing $::env(SDC)
set_routing_layers -signal M2-$slice_top_layer -clock M2-$slice_top_layer
set_wire_rc -clock -layer $clock_wire_layer
set_max_fanout $max_fanout [current_design]

# CLOCK TREE
set memories [detach_clock_pins $memory_masters $memory_clock_pin]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
reattach_clock_pins $memories $memory_clock_pin $memory_clock_buffer $slice_memory_clock_levels

# SCAN CHAINS
# Stitched again along the leaves of the tree, so that few links cross between branches
source $flow_dir/scan_stitch.tcl
global_connect
estimate_parasitics -placement
repair_design
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $reports/cts_latency.rpt
report_clock_skew -setup
report_clock_skew -hold

# PORT REFERENCE
# Port delays now count from the mean arrival of the registers' clock.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_before_repair $reports

# HOLD REPAIR
# The scan enable is free, so that the shift paths get their hold too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts $reports
report_row_utilization $utilization_target
write_db $results/4_cts.odb
