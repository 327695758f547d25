set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
set results $::env(RESULTS_DIR)
set_thread_count 8

read_kit [list $slice_key_master $slice_handle_master $slice_park_master]
read_db $results/3_place.odb

# The timing view is written without set_driving_cell, which would otherwise add the
# driver's delay on the clock port to every arc of the view.
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set sdc [open $results/abstract.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc $line }
}
close $sdc
read_timing $results/abstract.sdc
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name fle_slice_slow -corner [lindex [sta::corners] 0] $results/fle_slice_slow.lib
write_abstract_lef -bloat_occupied_layers $results/fle_slice.lef
