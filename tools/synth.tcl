set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# LIBRARIES
# Standard cells come first, because the first library sets the units (ps, fF);
# the memories follow.
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_RTL)

# Registers keep their RTL names and are never merged or dropped for being
# constant, so that the RTL check and the scan swap find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by RTL module for the counts by unit. Logic is still
# optimised across the module borders, and the netlist is written flat.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis builds for a late derate 5% above that of the constraints, so
# that placement and the clock tree start with some slack in hand.
set_timing_derate -late -cell_delay 1.10

# BUILD
synthesize -stages $out.stages

# REPORTS
report_results > $out.results.txt
report_cell_usage > $out.cells.txt
report_estimate -path_count 4 > $out.estimate.txt
report_checks -path_count 20 > $out.paths.txt
report_checks -path_count 100000 -format end > $out.endpoints.txt
report_check_types > $out.electrical.txt

# NETLIST
write_netlist -flat -paths $out.v
