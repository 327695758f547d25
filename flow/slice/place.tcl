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
set_routing_layers -signal M2-$slice_top_layer -clock M2-$slice_top_layer
set_max_fanout $max_fanout [current_design]

# REGIONS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]
foreach name [macros_of $slice_key_master] index {0 1 2 3} {
  set key($index) [inst_box $name]
}
foreach name [macros_of $slice_handle_master] index {0 1 2 3} {
  set handle($index) [inst_box $name]
}
lassign $key(0) key0_lx key_ly key0_ux
lassign $key(1) key1_lx - key1_ux
lassign $key(2) key2_lx - key2_ux
lassign $key(3) key3_lx
lassign $handle(0) handle0_lx - handle0_ux handle_uy
lassign $handle(1) handle1_lx
lassign $handle(2) - - handle2_ux
lassign $handle(3) handle3_lx

# Cells on the nets between the band and the ways, and between the two ways, stand near the
# channel, so that these nets cross the key macros there and not over their far ends.
set reach $interface_reach
set low [expr {$handle_uy - $reach}]
set high [expr {$key_ly + $reach}]
guide_insts band_interface [list [list $core_lx $low $key0_lx $high]] \
  [interface_insts $band_cells [concat $way_cells(0) $way_cells(1)]]

# Each way's lane above the channel and the lane's continuation between its handle macros
set lane(0) [list $key0_ux $key1_lx]
set lane(1) [list $key2_ux $key3_lx]
set continuation(0) [list $handle0_ux $handle1_lx]
set continuation(1) [list $handle2_ux $handle3_lx]

# With split_ways set, the cells nearer to a way's handle macros than to its key macros stay in
# the continuation, and the rest of the way stays in its lane. Otherwise either part may take
# either side of the channel, and every net between them crosses into the lane at its mouth.
foreach way {0 1} other {1 0} {
  lassign $lane($way) lane_lx lane_ux
  lassign $continuation($way) below_lx below_ux
  set interface_boxes($way) [list [list $lane_lx $key_ly $lane_ux $high]]
  set way_boxes($way) [list [list $lane_lx $key_ly $lane_ux $core_uy]]
  if {!$split_ways} {
    lappend interface_boxes($way) [list $below_lx $low $below_ux $key_ly]
    lappend way_boxes($way) [list $below_lx $core_ly $below_ux $key_ly]
    continue
  }
  set handle_side [nearer_insts [insts_matching $way_cells($way)] $slice_handle_master $slice_key_master]
  set crossing {}
  foreach inst [interface_insts $way_cells($way) [concat $band_cells $way_cells($other)]] {
    dict set crossing [$inst getName] 1
  }
  set handle_interface {}
  foreach inst $handle_side {
    if {[dict exists $crossing [$inst getName]]} { lappend handle_interface $inst }
  }
  guide_insts way${way}_handle_interface [list [list $below_lx $low $below_ux $key_ly]] $handle_interface
  guide_insts way${way}_handle [list [list $below_lx $core_ly $below_ux $key_ly]] $handle_side
}
guide_insts way0_interface $interface_boxes(0) \
  [interface_insts $way_cells(0) [concat $band_cells $way_cells(1)]]
guide_insts way1_interface $interface_boxes(1) \
  [interface_insts $way_cells(1) [concat $band_cells $way_cells(0)]]

# The rest of each way in its lane, and in the lane's continuation unless the ways are split,
# the band units in the band and under the first key macro, west of its handle macro
guide_cells band [list [list $core_lx $core_ly $key0_lx $core_uy] \
                       [list $key0_lx $core_ly $handle0_lx $key_ly]] $band_cells
guide_cells way0 $way_boxes(0) $way_cells(0)
guide_cells way1 $way_boxes(1) $way_cells(1)

# FIRST GLOBAL PLACEMENT
# The scan enable is left free up to design repair, so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl
join_regions
global_connect

# GLOBAL PLACEMENT
# The regions cover every row that is open to cells, so the placer may add no buffers of its
# own: they would belong to no region. Repair follows once the regions are released.
global_placement -density $place_density -timing_driven -routability_driven -incremental \
  -keep_resize_below_overflow 0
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
# Setup is repaired in the functional mode, where the scan ports are held.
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
# Judged with the same share of tracks kept back as the router's global stage
source $flow_dir/settings/route.tcl
set_route_adjustments $slice_top_layer
file delete -force $reports/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/place_congestion.rpt
write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
