# CLOCKS
set core_period 1111
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Setup uncertainty is 3% of the A0 sign-off period (1156 ps) at every period,
# so that runs at the 1111 ps target keep the sign-off margin.
set_clock_uncertainty -setup 34.7 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Scan enable held low: the flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The line staging memories have a typical view only, so they take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# LOOKUP PORTS
set lookup_delay [expr {0.40 * $core_period}]
set lookup_inputs [get_ports -filter "direction == input" {lk0_* lk1_*}]
set lookup_outputs [get_ports {lk0_ready lk1_ready}]
set_input_delay {*}$core_reference -max $lookup_delay $lookup_inputs
set_input_delay {*}$core_reference -min 0 $lookup_inputs
set_output_delay {*}$core_reference -max $lookup_delay $lookup_outputs
set_output_delay {*}$core_reference -min 0 $lookup_outputs

# RESULT PORTS
set result_delay [expr {0.45 * $core_period}]
set result_inputs [get_ports {rs0_ready rs1_ready}]
set result_outputs [get_ports -filter "direction == output" {rs0_* rs1_*}]
set_input_delay {*}$core_reference -max $result_delay $result_inputs
set_input_delay {*}$core_reference -min 0 $result_inputs
set_output_delay {*}$core_reference -max $result_delay $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

# AXI READ MASTER
set axi_delay [expr {0.55 * $core_period}]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_reference -max $axi_delay $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max $axi_delay $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# CONFIGURATION RING
set ring_delay [expr {0.50 * 10000}]
set_input_delay {*}$ring_reference -max $ring_delay [get_ports ring_in_*]
set_input_delay {*}$ring_reference -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_reference -max $ring_delay [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Bits 0 to 3 and 8 are core chains, bits 4 to 7 and 9 ring chains. The
# chains are stitched in layout, and in this mode they get half the period
# of their own clock.
set core_half [expr {0.50 * $core_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
set_input_delay {*}$core_reference -max $core_half $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max $core_half $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs

# Exception: scan_en is held at 0 by case analysis in this mode, so the core
# scan inputs reach only the deselected scan inputs of flops, in the slices
# and in chain 8. These are shift paths, which the shift constraints time at
# 10 ns, and here they are bounded by that period instead of half the core
# period. Their hold check stays.
set_max_delay 10000 -from $core_scan_inputs

set ring_scan_inputs [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set ring_scan_outputs [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay {*}$ring_reference -max 5000 $ring_scan_inputs
set_input_delay {*}$ring_reference -min 0 $ring_scan_inputs
set_output_delay {*}$ring_reference -max 5000 $ring_scan_outputs
set_output_delay {*}$ring_reference -min 0 $ring_scan_outputs

# RESETS
# Both reset pins are asynchronous, and each feeds the two-stage
# synchronizer of its own domain. The bound of one core period keeps the
# pin-to-synchronizer wire short enough that the release reaches every
# first stage in the same cycle, and hold is not checked because the
# synchronizer samples the pin at any time.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}] ;# reset pins: bounded wire to the first stages
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] ;# reset pins: the synchronizer samples at any time

# CLOCK CROSSINGS
# Core and ring meet only at two-stage synchronizers and at the words that
# their handshakes hold still. The bound of one core period, without clock
# latency, lands every crossing path well inside the two destination edges
# that a handshake waits, and hold is not checked because the capture is
# asynchronous anyway.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# core to ring: handshake levels and held words
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# ring to core: handshake levels and held words
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# core to ring: asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# ring to core: asynchronous capture, no hold relation
