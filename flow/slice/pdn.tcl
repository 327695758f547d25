set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
set results $::env(RESULTS_DIR)
set_thread_count 8

read_kit [list $slice_key_master $slice_handle_master $slice_park_master]
read_db $results/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps are the slice's supply pins. The top lands on them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins $slice_strap_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $slice_strap_layer -width $slice_strap_width \
  -spacing $slice_strap_spacing -pitch $slice_strap_pitch -offset $slice_strap_offset \
  -extend_to_boundary

# PARK COLUMN
# The park memory draws about 4 mW over only eight M4 bars, and a bar of 0.096 um loses
# 5 ohm per um. Three more strap pairs per pitch, the full height of the slice, from half a
# pitch left of the memory to half a pitch right of it, put a pin within 0.7 um of every
# point of it and of the rows in the gaps beside it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $slice_park_master} { set park_box [$inst getBBox] }
}
set core_lx [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set park_lx [expr {[ord::dbu_to_microns [$park_box xMin]] - $core_lx - $slice_strap_pitch / 2}]
set park_ux [expr {[ord::dbu_to_microns [$park_box xMax]] - $core_lx + $slice_strap_pitch / 2 - $slice_pair_width}]
foreach quarter {1 2 3} {
  set offset [expr {$slice_strap_offset + $quarter * $slice_strap_pitch / 4}]
  set first [expr {int(ceil(($park_lx - $offset) / $slice_strap_pitch))}]
  set last [expr {int(floor(($park_ux - $offset) / $slice_strap_pitch))}]
  add_pdn_stripe -grid core -layer $slice_strap_layer -width $slice_strap_width \
    -spacing $slice_strap_spacing -pitch $slice_strap_pitch \
    -offset [expr {$offset + $first * $slice_strap_pitch}] -number_of_straps [expr {$last - $first + 1}] \
    -extend_to_boundary
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $slice_strap_layer]

# MEMORIES
# The macros' M4 supply bars meet the straps that cross them.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells [list $slice_key_master $slice_handle_master $slice_park_master] \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers [list M4 $slice_strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/2_pdn.odb
