set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl
set lib_dir $::env(LIB_DIR)

set side $::env(SIDE)
set corner $::env(CORNER)
set label "$side $corner"

proc fail {message} {
  global label
  puts "FAIL top model timing ($label): $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file readable $path]} { fail "missing $what: $path" }
}

# PORT GROUPS
# Scan and reset ports are left out: in func the scan ports are held by case analysis, and
# the reset pins are bounded without clock latency, which a model does not carry.
set groups {
  lookup {core_clk lookup_delay {lk0_* lk1_*}}
  result {core_clk result_delay {rs0_* rs1_*}}
  axi    {core_clk axi_delay {axi_*}}
  ring   {ring_clk ring_delay {ring_in_* ring_out_*}}
}

# CLOCKS AND BUDGETS
# Read from the written constraints of the corner, so that both sides count from the same
# period, uncertainty and shares.
set sdc_file $::env(SDC)
require $sdc_file "constraints"
set source [open $sdc_file]
set sdc_text [string map {"\\\n" " "} [read $source]]
close $source
set clock_lines {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set (core_period|\w+_delay) )} $line]} {
    lappend clock_lines $line
  }
}

# Worst slack of the paths and the pin where the worst one ends
proc worst {paths} {
  if {$paths eq ""} { return "" }
  set worst_path [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst_path slack]} { set worst_path $path }
  }
  return [list [expr {[$worst_path slack] / [sta::time_ui_sta 1.0]}] [get_full_name [$worst_path pin]]]
}

proc report_group {group direction check worst {derates ""}} {
  global label port_of
  if {$worst eq ""} { fail "no timed path for $group $direction ($check)" }
  lassign $worst slack pin_name
  set instance [lindex [split $pin_name /] 0]
  if {[info exists port_of($instance)]} {
    set pin_name $port_of($instance)
  } else {
    regsub {^u_top/} $pin_name {} pin_name
  }
  puts [format "slack %s %s %s %s%s: %.2f ps (%s)" $label $group $direction $check \
          [expr {$derates eq "" ? "" : " $derates"}] $slack $pin_name]
}

suppress_msg 1212
foreach lib [cell_libs_at [dict get $corner_tags $corner]] {
  require $lib "cell Liberty"
  read_liberty $lib
}

if {$side eq "flat"} {
  # FLAT ROUTED TOP
  # The packet's netlist, SPEF and written constraints, timed as sign-off times them
  foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SLICE_LIB)] { require $file "input" }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $::env(SLICE_LIB)
  read_verilog $::env(NETLIST)
  link_design fle_top
  read_spef $::env(SPEF)
  source $sdc_file
  foreach clock [all_clocks] { set_propagated_clock $clock }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # The model's arcs carry no derate, so each group is also timed without the derates, and
  # the comparison is made there. The difference between the two is reported.
  foreach derates {derated underated} {
    if {$derates eq "underated"} { unset_timing_derate }
    dict for {group setting} $groups {
      set inputs [get_ports -filter "direction == input" [lindex $setting 2]]
      set outputs [get_ports -filter "direction == output" [lindex $setting 2]]
      foreach {check delay} {setup max hold min} {
        report_group $group inputs $check [worst [find_timing_paths -from $inputs -path_delay $delay \
          -group_path_count 1000 -endpoint_path_count 1]] $derates
        report_group $group outputs $check [worst [find_timing_paths -to $outputs -path_delay $delay \
          -group_path_count 1000 -endpoint_path_count 1]] $derates
      }
    }
  }
  exit 0
}
if {$side ne "wrapper"} { fail "SIDE must be flat or wrapper, not $side" }

# MODEL IN A WRAPPER
set model $::env(MODEL)
require $model "model"
read_liberty $model

# Ports of the model, bit by bit, from its Liberty
set source [open $model]
set model_text [read $source]
close $source
set bits {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $model_text] {
  if {$name in {VDD VSS}} { continue }
  dict set bits $name $direction
}
if {[dict size $bits] < 700} { fail "[dict size $bits] ports in $model" }

# One register at each port of a group, clocked as its budget says. Inputs are driven by a
# register's output and outputs captured by a register's input.
set register DFFHQNx1_ASAP7_75t_L
set launch {}
set capture {}
set wires {}
set connections {}
set cells {}
set index 0
dict for {name direction} $bits {
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  if {$bit ne ""} {
    dict lappend wires $base $bit
    set wire "${base}_wire\[$bit\]"
  } else {
    dict lappend wires $base ""
    set wire "${base}_wire"
  }
  set clock ""
  dict for {group setting} $groups {
    foreach pattern [lindex $setting 2] {
      if {[string match $pattern $name]} { set clock [lindex $setting 0] }
    }
  }
  if {$name in {core_clk ring_clk}} {
    dict set connections $base $name
    continue
  }
  dict set connections $base "${base}_wire"
  if {$clock eq ""} { continue }
  set instance "port_reg_$index"
  incr index
  if {$direction eq "input"} {
    lappend cells "  $register $instance (.CLK($clock), .QN($wire));"
    dict set launch $name [list $instance $clock]
  } else {
    lappend cells "  $register $instance (.CLK($clock), .D($wire));"
    dict set capture $name [list $instance $clock]
    set port_of($instance) $name
  }
}

set wrapper_file [file rootname $::env(OUTPUT)].v
set out [open $wrapper_file w]
puts $out "module fle_top_wrapper (core_clk, ring_clk);"
puts $out "  input core_clk;\n  input ring_clk;"
dict for {base indices} $wires {
  if {$base in {core_clk ring_clk}} { continue }
  if {[lindex $indices 0] eq ""} {
    puts $out "  wire ${base}_wire;"
  } else {
    puts $out "  wire \[[tcl::mathfunc::max {*}$indices]:0\] ${base}_wire;"
  }
}
puts $out "  fle_top u_top ([join [lmap {base net} $connections {string cat ".$base" "($net)"}] {, }]);"
puts $out [join $cells "\n"]
puts $out "endmodule"
close $out

read_verilog $wrapper_file
link_design fle_top_wrapper
foreach line $clock_lines { eval $line }

# REFERENCE ARRIVALS
# The model session gives the late and early clock arrival at the register that the budgets
# count from, measured from the model's clock port.
require $::env(REFERENCES) "model references"
set source [open $::env(REFERENCES)]
foreach line [split [read $source] "\n"] {
  if {[regexp {^model reference \S+ (\w+): \S+, late ([-\d.]+) ps, early ([-\d.]+) ps} $line -> clock late early]} {
    dict set reference $clock [list $late $early]
  }
}
close $source
foreach clock {core_clk ring_clk} {
  if {![info exists reference] || ![dict exists $reference $clock]} { fail "no model reference for $clock" }
}

# LAUNCH AND CAPTURE TIMES
# Ideal clocks, so that the model's port clock arrives at 0 and its arcs carry the tree.
# Each launch register is clocked so that its output reaches the port at the reference
# arrival plus the input budget (late) or at the reference arrival (early). Each capture
# register is clocked so that it requires its data at the reference arrival less the
# output budget (late) or at the reference arrival (early). The register's own clock to
# output, setup and hold are measured in a first pass and taken out. Note that the timer
# checks setup at a capture register with its -min latency and hold with its -max latency.
proc budget_of {name} {
  global groups
  dict for {group setting} $groups {
    foreach pattern [lindex $setting 2] {
      if {[string match $pattern $name]} { return [set ::[lindex $setting 1]] }
    }
  }
}

proc set_register_clocks {correction} {
  global launch capture reference
  dict for {name entry} $launch {
    lassign $entry instance clock
    lassign [dict get $reference $clock] late early
    set_clock_latency -max [expr {$late + [budget_of $name] - [dict get $correction $instance max]}] [get_pins $instance/CLK]
    set_clock_latency -min [expr {$early - [dict get $correction $instance min]}] [get_pins $instance/CLK]
  }
  dict for {name entry} $capture {
    lassign $entry instance clock
    lassign [dict get $reference $clock] late early
    set_clock_latency -min [expr {$late - [budget_of $name] + [dict get $correction $instance max]}] [get_pins $instance/CLK]
    set_clock_latency -max [expr {$early - [dict get $correction $instance min]}] [get_pins $instance/CLK]
  }
}

set correction {}
foreach instance [concat [lmap entry [dict values $launch] {lindex $entry 0}] [lmap entry [dict values $capture] {lindex $entry 0}]] {
  dict set correction $instance {max 0 min 0}
}
set_register_clocks $correction

# First pass: clock to output of each launch register at its port, setup and hold of each
# capture register
set unit [sta::time_ui_sta 1.0]
set untimed {}
foreach {delay key} {max max min min} {
  dict for {name entry} $launch {
    lassign $entry instance clock
    set path [lindex [find_timing_paths -to [get_pins u_top/$name] -path_delay $delay] 0]
    if {$path eq ""} {
      dict set untimed $name 1
      continue
    }
    lassign [dict get $reference $clock] late early
    set start [expr {$delay eq "max" ? $late + [budget_of $name] : $early}]
    dict set correction $instance $key [expr {[$path data_arrival_time] / $unit - $start}]
  }
  dict for {name entry} $capture {
    lassign $entry instance clock
    set path [lindex [find_timing_paths -to [get_pins $instance/D] -path_delay $delay] 0]
    if {$path eq ""} {
      dict set untimed $name 1
      continue
    }
    dict set correction $instance $key [expr {[$path margin] / $unit}]
  }
}
dict for {name -} $untimed {
  dict unset launch $name
  dict unset capture $name
}
puts "ports without a timing arc in the model: [llength [dict keys $untimed]] ([join [lsort -dictionary [dict keys $untimed]] { }])"
set_register_clocks $correction

# SLACK
dict for {group setting} $groups {
  set inputs {}
  set outputs {}
  dict for {name direction} $bits {
    foreach pattern [lindex $setting 2] {
      if {![string match $pattern $name]} { continue }
      if {[dict exists $launch $name]} { lappend inputs [get_pins u_top/$name] }
      if {[dict exists $capture $name]} { lappend outputs [get_pins [lindex [dict get $capture $name] 0]/D] }
    }
  }
  foreach {check delay} {setup max hold min} {
    report_group $group inputs $check [worst [find_timing_paths -to $inputs -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]]
    report_group $group outputs $check [worst [find_timing_paths -to $outputs -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]]
  }
}
