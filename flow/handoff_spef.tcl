set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl

set level $::env(LEVEL)
set layout $::env(LAYOUT_DIR)
set output $::env(OUTPUT)

# ROUTED LEVEL
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$level eq "fle_slice"} {
  foreach macro [list $slice_key_master $slice_handle_master $slice_park_master] { read_lef $lef_dir/$macro.lef }
} else {
  read_lef $lef_dir/$top_stage_master.lef
  read_lef $::env(SLICE_LEF)
}
read_def $layout/final.def

# CUT RESISTANCE
# Neither the technology LEF nor the extraction rules give any, so a level read from its DEF
# has none. These are the kit's setRC.tcl values in ohms, with V9 taken as V8, as sign-off
# sets them before its own extraction.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The kit has one rule file, so this SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output
