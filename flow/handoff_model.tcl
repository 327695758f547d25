set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl

set layout $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set_thread_count 4

# Run-time copies of the kit's Liberty, where the clock gate's arcs are mended
set lib_dir $::env(LIB_DIR)

# ROUTED TOP AT ONE CORNER
# One corner per session. With several loaded, the fast model gets the slow clock-to-output.
suppress_message STA 1212
read_kit [list $top_stage_master] [dict get $corner_tags $corner]
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_def $layout/final.def

# CONSTRAINTS
# The written functional constraints of this corner, with their port reference, less the
# driving cells: the model would otherwise carry the clock port driver's delay in every arc.
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set sdc_name [file rootname $output].sdc
set sdc [open $sdc_name w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc $line
}
close $sdc
if {$dropped == 0} { error "$::env(SDC): no set_driving_cell line to take out" }

read_spef $::env(SPEF)
source $sdc_name
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
foreach {check delay} {setup max hold min} {
  puts [format "model session %s %s: %.2f ps" $corner $check [worst_slack -$delay]]
}

# DERATES
# The model writer leaves the derates out of its arcs, so the reference arrivals below are
# taken without them too, and the model's user applies the derates of the chip.
unset_timing_derate
puts [format "model session %s setup without derates: %.2f ps" $corner [worst_slack -max]]

# PORT REFERENCES
# The budgets count from the reference register's clock pin. The model folds the tree into
# its arcs, so a timer of the model needs that pin's arrival, here without a port driver.
proc arrival_at {pin_name delay} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set side [expr {$delay eq "max" ? "max" : "min"}]
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} { lappend times [$path arrival] }
  }
  $paths finish
  if {$times eq ""} { error "no clock arrives at $pin_name" }
  set unit [sta::time_ui_sta 1.0]
  return [expr {($delay eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]) / $unit}]
}
foreach {clock variable} {core_clk core_reference ring_clk ring_reference} {
  set pattern [format {set %s \[list -clock %s -reference_pin \[get_pins \{([^\}]+)\}} $variable $clock]
  if {![regexp $pattern $text -> pin_name]} { error "$::env(SDC): no reference pin for $clock" }
  puts [format "model reference %s %s: %s, late %.2f ps, early %.2f ps" $corner $clock $pin_name \
          [arrival_at $pin_name max] [arrival_at $pin_name min]]
}

# MODEL
write_timing_model -library_name fle_top_$corner -cell_name fle_top $output.raw

# The arcs count from the clock port with the tree inside them. The clock tree path groups
# that the writer adds are taken out, because a timer of the model takes them off every
# check and clock-to-output arc of the port once more. The area line gets the semicolon
# that the writer leaves out.
set source [open $output.raw]
set lines [split [read $source] "\n"]
close $source
set kept {}
set group {}
set depth 0
set dropped_arcs 0
set area_lines 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group "\n"] -> side]} {
        set value [lindex [regexp -inline {cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} [join $group " "]] 1]
        puts [format "model clock tree %s %s: %.2f ps rising, taken out" $corner $side $value]
        incr dropped_arcs
      } else {
        lappend kept {*}$group
      }
    }
    continue
  }
  if {[regexp {^(\s*area : [\d.]+)\s*$} $line -> area]} {
    set line "$area;"
    incr area_lines
  }
  lappend kept $line
}
if {$dropped_arcs == 0 || $area_lines != 1} { error "$output.raw: unexpected model layout" }
set sink [open $output w]
puts -nonewline $sink [join $kept "\n"]
close $sink
file delete $output.raw
puts "wrote $output"
