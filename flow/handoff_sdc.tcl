set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl

set level $::env(LEVEL)
set layout $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set sdc_file $::env(SDC)
set spef $::env(SPEF)
set output $::env(OUTPUT)

# Run-time copies of the kit's Liberty, where the clock gate's arcs are mended
if {[info exists ::env(LIB_DIR)]} { set lib_dir $::env(LIB_DIR) }

# DESIGN AT ONE CORNER
# One corner per session, as sign-off times it, because the register nearest the mean
# arrival can differ between corners.
if {$level eq "fle_slice"} {
  set macros [list $slice_key_master $slice_handle_master $slice_park_master]
} else {
  set macros [list $top_stage_master]
}
suppress_message STA 1212
read_kit $macros [dict get $corner_tags $corner]
if {$level eq "fle_top"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_def $layout/final.def
read_spef $spef

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Read again, as sign-off does, once the SDC has asked for arrivals.
read_spef $spef

# PORT REFERENCES
# The helper keeps the register that it chose for each clock.
if {![array exists ::clock_arrival::chosen]} {
  error "$sdc_file: no port reference was asked for"
}
set label "[file rootname [file tail $sdc_file]] $corner"
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  dict set references $clock $pin_name
  puts [format "reference %s %s: %s, mean arrival %.1f ps" $label $clock $pin_name \
          [mean_clock_arrival $clock]]
}

# SLACK
foreach {check delay} {setup max hold min} {
  puts [format "slack %s %s: %.2f ps" $label $check [worst_slack -$delay]]
}

# WRITTEN CONSTRAINTS
# The helper's calls become literal arguments, and the environment's period a constant.
set source [open $sdc_file]
set text [read $source]
close $source

regsub -all -line {^\s*source\s+\S*/signoff/sdc\.tcl\s*\n} $text {} text
set period_pattern {set (\w+) \S+\nif \{\[info exists ::env\((\w+)\)\]\} \{\n\s*set \1 \$::env\(\2\)\n\}}
while {[regexp $period_pattern $text -> variable name]} {
  regsub $period_pattern $text "set $variable $::env($name)" text
}
dict for {clock pin_name} $references {
  set literal "\[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
  set text [string map [list "\[at_mean_arrival $clock\]" $literal] $text]
}
foreach left {at_mean_arrival mean_clock_arrival ::env( /opt/signoff} {
  if {[string first $left $text] >= 0} { error "$sdc_file: '$left' is left in the written constraints" }
}

set sink [open $output w]
puts -nonewline $sink $text
close $sink
puts "wrote $output"
