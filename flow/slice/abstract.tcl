set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count 8

# One corner per session. With several loaded, every view gets the slow clock-to-output.
read_kit [list $slice_key_master $slice_handle_master $slice_park_master] [dict get $corner_tags $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $results/$stage.odb

# The view is written without set_driving_cell, which would otherwise add the driver's delay
# on the clock port to every arc of the view.
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set sdc_name $results/abstract_$corner.sdc
set sdc [open $sdc_name w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $sdc $line }
}
close $sdc
# The routed slice is timed on its extracted wires and its tree. Earlier stages, which let the
# top start early, are timed on estimates, and a placed slice keeps ideal clocks.
if {$stage ne "3_place"} { set ::clock_tree_built 1 }
read_timing $sdc_name
if {$stage ne "3_place"} { set_propagated_clock [all_clocks] }
if {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results/abstract_$corner.spef
  read_spef $results/abstract_$corner.spef
}

# VIEWS
write_timing_model -library_name fle_slice_$corner $results/fle_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/fle_slice.lef
}
