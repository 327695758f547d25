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

# The memories have a typical view only, so they take 10% at every corner.
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# CORE CHANNELS
# Every core port faces a channel-stage register of the top. Inputs arrive
# 30% into the period, and outputs leave 30% for the wire and the capture.
set channel_delay [expr {0.30 * $core_period}]
# The earliest input is the clock-to-output of the top's channel-stage register
# (SDFHx1, 39.5 ps at the fast corner), less 16 ps for its clock ahead of the
# slice's mean (constraints notes).
set channel_hold_delay [expr {0.02 * $core_period}]

set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core_reference -max $channel_delay $request_inputs
set_input_delay {*}$core_reference -min $channel_hold_delay $request_inputs
set request_outputs [get_ports -filter "direction == output" req_*]
set_output_delay {*}$core_reference -max $channel_delay $request_outputs
set_output_delay {*}$core_reference -min 0 $request_outputs

set result_inputs [get_ports {res0_credit res1_credit}]
set result_outputs [get_ports -filter "direction == output" {res0_* res1_*}]
set_input_delay {*}$core_reference -max $channel_delay $result_inputs
set_input_delay {*}$core_reference -min $channel_hold_delay $result_inputs
set_output_delay {*}$core_reference -max $channel_delay $result_outputs
set_output_delay {*}$core_reference -min 0 $result_outputs

set fetch_outputs [get_ports -filter "direction == output" fetch_*]
set_input_delay {*}$core_reference -max $channel_delay [get_ports fetch_ready]
set_input_delay {*}$core_reference -min $channel_hold_delay [get_ports fetch_ready]
set_output_delay {*}$core_reference -max $channel_delay $fetch_outputs
set_output_delay {*}$core_reference -min 0 $fetch_outputs

set fill_inputs [get_ports -filter "direction == input" fill_*]
set_input_delay {*}$core_reference -max $channel_delay $fill_inputs
set_input_delay {*}$core_reference -min $channel_hold_delay $fill_inputs
set_output_delay {*}$core_reference -max $channel_delay [get_ports fill_credit]
set_output_delay {*}$core_reference -min 0 [get_ports fill_credit]

set status_outputs [get_ports {idle maint_done}]
set_output_delay {*}$core_reference -max $channel_delay $status_outputs
set_output_delay {*}$core_reference -min 0 $status_outputs

# CORE RESET
# The reset comes from one register in the hub to all four slices, so it
# gets 60% of the period for the longer wire.
set_input_delay {*}$core_reference -max [expr {0.60 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]

# RING
# Inputs arrive 55% into the ring period and outputs leave 55% to the next
# node, which leaves 10% for the wire between two nodes.
set ring_delay [expr {0.55 * 10000}]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_reference -max $ring_delay $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_delay [get_ports ring_out_*]
set_output_delay {*}$ring_reference -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Bit 0 is the core chain and bit 1 the ring chain. The chains are stitched
# in layout, and in this mode they get half the period of their own clock.
set core_half [expr {0.50 * $core_period}]
set_input_delay {*}$core_reference -max $core_half [get_ports {scan_in[0]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_reference -max $core_half [get_ports {scan_out[0]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$ring_reference -max 5000 [get_ports {scan_in[1]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_reference -max 5000 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[1]}]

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
