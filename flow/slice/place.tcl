set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_kit [list $slice_key_master $slice_handle_master $slice_park_master]
read_db $results/2_pdn.odb
read_timing $::env(SDC)
# Shift paths are repaired in the same run, so the enable stays free here.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal M2-$slice_top_layer -clock M2-$slice_top_layer
set_max_fanout $max_fanout [current_design]

# FIRST GLOBAL PLACEMENT
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
write_db $results/3_1_global.odb

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $results/3_2_repaired.odb

# PLACED TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_row_utilization $utilization_target
report_design_area

# CONGESTION
file delete -force $reports/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
