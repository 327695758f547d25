set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_kit [list $top_stage_master]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $results/2_pdn.odb
read_timing $::env(SDC)
set_routing_layers -signal M2-$top_top_layer -clock M2-$top_top_layer
set_max_fanout $max_fanout [current_design]

# CHANNEL STAGES
# The north channel's foot lies under the gap between slices 0 and 1, and the inner corner at
# the head of the south channel, below the notch. Each region reaches into the hub or the row
# channel, where the rows are.
lassign [inst_box u_slice0] - north_y north_west_x
lassign [inst_box u_slice1] north_east_x
lassign [inst_box u_slice2] - - south_west_x
lassign [inst_box u_slice3] south_east_x - - south_top
set reach $channel_stage_reach
guide_cells north_channel_stages \
  [list [list [expr {$north_west_x - $reach}] [expr {$north_y - $reach}] $north_east_x [expr {$north_y + $reach}]]] \
  $channel_stages(north)
guide_cells corner_channel_stages \
  [list [list [expr {$south_west_x - $reach}] [expr {$south_top - $reach}] [expr {$south_east_x + $reach}] $north_y]] \
  $channel_stages(corner)

# FIRST GLOBAL PLACEMENT
# The scan enable is left free up to design repair, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl
global_connect

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -incremental
release_regions
write_db $results/3_1_global.odb

# DESIGN REPAIR
# Every port that switches gets a buffer of its own, as sign-off asks.
estimate_parasitics -placement
buffer_ports
keep_port_buffers
repair_design
detailed_placement
write_db $results/3_2_repaired.odb

# TIMING REPAIR
# Setup is repaired in the functional mode. With the enable free, the scan ports would be
# timed at the core period, which only the shift mode's 10 ns applies to.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage place_before_repair $reports
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# PLACED TIMING
estimate_parasitics -placement
report_stage place $reports
report_row_utilization $utilization_target
report_design_area

# CONGESTION
file delete -force $reports/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
