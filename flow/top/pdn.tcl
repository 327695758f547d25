set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
set results $::env(RESULTS_DIR)
set_thread_count 8

read_kit [list $top_stage_master]
read_lef $::env(SLICE_LEF)
read_db $results/1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps for the top's own cells, M7 over everything, and the M8/M9 mesh
# that the upper grid of the chip lands on.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $top_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $top_cut_pitch M6-M7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $top_cut_pitch M8-M9]

# SLICES
# The slice's supply pins are its M5 straps. M6 straps cross them over the whole slice.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $top_slice_master
add_pdn_connect -grid slices -layers {M5 M6}

# STAGING MEMORIES
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $top_stage_master \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $results/2_pdn.odb
