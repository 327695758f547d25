set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count 8

# DESIGN
read_kit [list $slice_key_master $slice_handle_master $slice_park_master]
read_verilog $::env(NETLIST)
link_design fle_slice
read_timing $::env(SDC)

# OUTLINE
# The band along the pin edge, then the key macros of both ways with their lanes
set site_width 0.054
set row_height 0.27
lassign [master_size $slice_key_master] key_width key_height
set core_width [expr {$slice_band_width + $macro_halo_x + 4 * $key_width + 2 * $slice_lane_width + $slice_back_gap}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {$slice_rows * $row_height}]
set die_width [expr {$core_width + 2 * $slice_core_margin}]
set die_height [expr {$core_height + $slice_core_margin + $slice_top_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $slice_core_margin $slice_core_margin \
                [expr {$die_width - $slice_core_margin}] [expr {$die_height - $slice_top_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$slice_top_layer -clock M2-$slice_top_layer

# MACROS
set core_lx $slice_core_margin
set core_ly $slice_core_margin
set core_ux [expr {$die_width - $slice_core_margin}]
set core_uy [expr {$die_height - $slice_top_margin}]

set keys [macros_of $slice_key_master]
set handles [macros_of $slice_handle_master]
set parks [macros_of $slice_park_master]
if {[llength $keys] != 4 || [llength $handles] != 4 || [llength $parks] != 1} {
  error "slice needs 4 key, 4 handle and 1 park macro, found [llength $keys], [llength $handles], [llength $parks]"
}
lassign [master_size $slice_handle_master] handle_width handle_height
lassign [master_size $slice_park_master] park_width park_height

# Key macros flush with the core's east and north edges, the band along the west edge
# taking what is left.
set key_y [track_aligned_y $slice_key_master [expr {$core_uy - $key_height}] down]
set key3_x [expr {$core_lx + floor(($core_ux - $key_width - $core_lx) / $site_width) * $site_width}]
set key2_x [snap [expr {$key3_x - $slice_lane_width - $key_width}] $core_lx $site_width]
set key1_x [snap [expr {$key2_x - $slice_back_gap - $key_width}] $core_lx $site_width]
set key0_x [snap [expr {$key1_x - $slice_lane_width - $key_width}] $core_lx $site_width]
set key_x [list $key0_x $key1_x $key2_x $key3_x]

# Handle macros below their key macros, pin edge in line with the key macro's pin edge
set handle_y [track_aligned_y $slice_handle_master $core_ly up]
set handle_x {}
foreach x $key_x orient $slice_handle_orient {
  if {$orient eq "MY"} {
    lappend handle_x [snap [expr {$x + $key_width - $handle_width}] $core_lx $site_width]
  } else {
    lappend handle_x $x
  }
}

# Park macro in the top corner of the band, backed against the first key macro
set park_x [snap [expr {$key0_x - 2 * $macro_halo_x - $park_width}] $core_lx $site_width]
set park_y [track_aligned_y $slice_park_master [expr {$core_uy - $park_height}] down]

foreach name $keys x $key_x orient $slice_key_orient {
  place_macro -macro_name $name -location [list $x $key_y] -orientation $orient -exact
}
foreach name $handles x $handle_x orient $slice_handle_orient {
  place_macro -macro_name $name -location [list $x $handle_y] -orientation $orient -exact
}
place_macro -macro_name [lindex $parks 0] -location [list $park_x $park_y] \
  -orientation $slice_park_orient -exact
foreach name [concat $keys $handles $parks] {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  if {[pins_off_track $inst]} { error "$name: [pins_off_track $inst] pins off their tracks" }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# CLOSED POCKETS
# The rows under the back-to-back key macros and east of the last handle macro are reached
# only through the channel. Repair would put its buffers there, halfway along the nets that
# cross the slice, and send their wires through the channel twice. These rows are removed.
set handle_top [expr {$handle_y + $handle_height}]
remove_rows [list [expr {[lindex $handle_x 1] + $handle_width}] $core_ly [lindex $handle_x 2] $handle_top]
remove_rows [list [expr {[lindex $handle_x 3] + $handle_width}] $core_ly $core_ux $handle_top]
add_missing_taps $tap_master

# ROUTING CHANNEL
# The channel between the handle and key rows carries every horizontal wire between the
# band and the lanes, because M2 and M4 are the slice's only horizontal layers. A soft
# blockage keeps the placer's cells out of it east of the band, and repair may still put
# buffers there. Its rows stay, so that their rails join the lane straps to the band's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [odb::dbBlockage_create $block \
  [expr {round(($key0_x - $macro_halo_x) * $dbu)}] [expr {round(($handle_y + $handle_height) * $dbu)}] \
  [expr {round($core_ux * $dbu)}] [expr {round($key_y * $dbu)}]]
$channel setSoft

# PINS
# Every port sits on the west edge, which no macro touches.
set_io_pin_constraint -pin_names [get_ports *] -region left:*
place_pins -hor_layers $slice_pin_layer -ver_layers $slice_top_layer -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

# REPORT
report_row_utilization $utilization_target
write_db $results/1_floorplan.odb
