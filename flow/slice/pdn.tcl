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
