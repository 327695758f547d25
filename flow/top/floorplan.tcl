set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count 8

# DESIGN
read_kit [list $top_stage_master]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_verilog $::env(NETLIST)
link_design fle_top
read_timing $::env(SDC)

# OUTLINE
# An L: two rows of three tiles, the north-east tile left to the crypto block. The tiles
# are the slice's own size, the channels lie between them and the east strip runs along
# the east leg of the south row.
lassign [master_size $top_slice_master] tile_width tile_height
set m $top_core_margin
set channel $top_channel_width
set row_channel $top_row_channel_height

# Macros stand on a grid of top_macro_grid, where the rows and their M4 pins' tracks meet.
set grid $top_macro_grid
set south_y [expr {ceil($m / $grid - 1e-9) * $grid}]
set north_y [expr {ceil(($south_y + $tile_height + $row_channel) / $grid - 1e-9) * $grid}]
set column_x [list $m [expr {$m + $tile_width + $channel}] [expr {$m + 2 * ($tile_width + $channel)}]]
set strip_x [expr {[lindex $column_x 2] + $tile_width}]
set core_ux [expr {$strip_x + $top_east_strip_width}]
set core_uy [expr {$north_y + $tile_height}]
set notch_x [expr {[lindex $column_x 1] + $tile_width}]
set notch_y [expr {$north_y - $m}]
set die_ux [expr {$core_ux + $m}]
set die_uy [expr {$core_uy + $m}]

set die [list 0 0 $die_ux 0 $die_ux $notch_y [expr {$notch_x + $m}] $notch_y \
           [expr {$notch_x + $m}] $die_uy 0 $die_uy]
set core [list $m $m $core_ux $m $core_ux [expr {$notch_y - $m}] $notch_x [expr {$notch_y - $m}] \
            $notch_x $core_uy $m $core_uy]
initialize_floorplan -site $site_name -die_area $die -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-$top_top_layer -clock M2-$top_top_layer

# SLICES
# Slices 0 and 1 face each other across the north channel, 2 and 3 across the south channel.
set slices [macros_of $top_slice_master]
if {[llength $slices] != 4} { error "top needs 4 slices, found [llength $slices]" }
set slice_xy [list [lindex $column_x 0] $north_y [lindex $column_x 1] $north_y \
                   [lindex $column_x 1] $south_y [lindex $column_x 2] $south_y]
foreach name $slices orient $top_slice_orient {x y} $slice_xy {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# STAGING MEMORIES
# Both line staging macros stand in the hub's south-east corner, their pin edges facing a
# lane that holds the read data registers and the fill bus drivers.
set stages [macros_of $top_stage_master]
lassign [master_size $top_stage_master] stage_width
set hub_ux [expr {[lindex $column_x 1] - $macro_halo_x}]
set stage1_x [snap [expr {$hub_ux - $top_stage_margin - $stage_width}] $m 0.054]
set stage0_x [snap [expr {$stage1_x - $top_stage_lane_width - $stage_width}] $m 0.054]
set stage_y [expr {ceil(($m + $top_stage_margin) / $grid - 1e-9) * $grid}]
foreach name $stages orient $top_stage_orient x [list $stage0_x $stage1_x] {
  place_macro -macro_name $name -location [list $x $stage_y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

foreach name [concat $slices $stages] {
  set off [pins_off_track [[ord::get_db_block] findInst $name]]
  if {$off} { error "$name: $off pins off their tracks" }
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
add_missing_taps $tap_master

# PINS
# Lookup, ring, scan, clocks and resets on the hub's west edge, AXI on the hub's south
# edge, results on the east leg.
set hub_top [expr {$south_y + $tile_height}]
set_io_pin_constraint -pin_names [get_ports {lk0_* lk1_* ring_* scan_* core_clk core_rst_n}] \
  -region left:0-$hub_top
set_io_pin_constraint -pin_names [get_ports axi_*] -region bottom:0-$hub_ux
set_io_pin_constraint -pin_names [get_ports {rs0_* rs1_*}] -region right:0-$notch_y
# A revision laid out again from its own netlist keeps the released pins, which place_pins
# would move with the netlist.
if {$top_pin_plan ne ""} {
  source $top_pin_plan
} else {
  place_pins -hor_layers [lindex $top_pin_layers 0] -ver_layers [lindex $top_pin_layers 1] \
    -min_distance 2 -min_distance_in_tracks
}

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

report_row_utilization $utilization_target
write_db $results/1_floorplan.odb
