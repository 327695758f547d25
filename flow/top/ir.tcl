set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/ir.tcl
source $flow_dir/common.tcl
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count 8

read_kit [list $top_stage_master]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $results/[expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "2_pdn"}].odb
read_timing $::env(SDC)
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# MACRO POWER
set slice_mw [expr {$slice_logic_mw + $slice_clock_tree_mw
                    + 4 * [dict get $sram_mw fakeram_256x128] + 4 * [dict get $sram_mw fakeram7_256x32]
                    + [dict get $sram_mw fakeram7_64x28]}]
foreach name [macros_of $top_slice_master] {
  set_pdnsim_inst_power -inst $name -power [expr {$slice_mw * 1e-3}]
}
foreach name [macros_of $top_stage_master] {
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $sram_mw $top_stage_master] * 1e-3}]
}
puts [format "slice power for the drop analysis: %.1f mW" $slice_mw]

# FEED POINTS
source $flow_dir/top/feed_points.tcl
write_feed_points VDD 0.0 $results/VDD.vsrc
write_feed_points VSS [expr {$feed_pitch / 2}] $results/VSS.vsrc

# STATIC DROP
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $reports/ir_$net.csv \
    -enable_em -em_outfile $reports/em_$net.csv
}
