set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

set level $::env(LEVEL)
read_level $level 5_2_repair
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and the DEF are written before extraction.
write_db $results/6_final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

# EXTRACTED TIMING
# The extraction reaches timing only through a SPEF, read for each corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} { read_spef -corner $corner $results/final.spef }
report_stage final $reports
report_clock_latency > $reports/final_latency.rpt
report_clock_skew -setup
report_clock_skew -hold
report_design_area
