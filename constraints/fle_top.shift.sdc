# CLOCKS
# Both chains shift at 100 MHz.
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Scan enable held high: every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# CORE PORTS
# Every data port gets half the shift period, on the clock of its domain.
set port_delay [expr {0.50 * $shift_period}]
set core_inputs [get_ports -filter "direction == input" {lk0_* lk1_* rs0_* rs1_* axi_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]}]
set core_outputs [get_ports -filter "direction == output" {lk0_* lk1_* rs0_* rs1_* axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8]}]
set_input_delay {*}$core_reference -max $port_delay $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $port_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_* scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]}]
set ring_outputs [get_ports {ring_out_* scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}]
set_input_delay {*}$ring_reference -max $port_delay $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $port_delay $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# RESETS
# Both reset pins are asynchronous and feed two-stage synchronizers. They
# keep the functional form of bound, one shift period without clock
# latency, and hold is not checked because the synchronizer samples the
# pin at any time.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {core_rst_n ring_rst_n}] ;# reset pins: bounded wire to the first stages
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] ;# reset pins: the synchronizer samples at any time

# CLOCK CROSSINGS
# The chains never cross between core and ring, but the functional crossing
# paths stay in the netlist. They keep the functional form of bound, one
# shift period without clock latency, and hold is not checked because the
# capture is asynchronous.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# core to ring: handshake levels and held words
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# ring to core: handshake levels and held words
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# core to ring: asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# ring to core: asynchronous capture, no hold relation
