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
set derate_lines {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set (core_period|\w+_delay) )} $line]} {
    lappend clock_lines $line
  }
  if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay [\d.]+\s*$} $line]} {
    lappend derate_lines $line
  }
}
if {[llength $derate_lines] != 4} { fail "[llength $derate_lines] global derates in $sdc_file, 4 expected" }
if {![regexp -line {^set_load ([\d.]+) \[all_outputs\]} $sdc_text -> output_load]} { fail "no output load in $sdc_file" }

# Worst slack of the paths and the pin where the worst one ends
proc worst {paths} {
  if {$paths eq ""} { return "" }
  set worst_path [lindex $paths 0]
  foreach path $paths {
    if {[$path slack] < [$worst_path slack]} { set worst_path $path }
  }
  return [list [expr {[$worst_path slack] / [sta::time_ui_sta 1.0]}] [get_full_name [$worst_path pin]]]
}

proc report_group {group direction check worst} {
  global label
  if {$worst eq ""} { fail "no timed path for $group $direction ($check)" }
  lassign $worst slack pin_name
  regsub {^u_top/} $pin_name {} pin_name
  puts [format "slack %s %s %s %s: %.2f ps (%s)" $label $group $direction $check $slack $pin_name]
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

  dict for {group setting} $groups {
    set inputs [get_ports -filter "direction == input" [lindex $setting 2]]
    set outputs [get_ports -filter "direction == output" [lindex $setting 2]]
    foreach {check delay} {setup max hold min} {
      report_group $group inputs $check [worst [find_timing_paths -from $inputs -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1]]
      report_group $group outputs $check [worst [find_timing_paths -to $outputs -path_delay $delay \
        -group_path_count 1000 -endpoint_path_count 1]]
    }
  }
  exit 0
}
if {$side ne "wrapper"} { fail "SIDE must be flat or wrapper, not $side" }

# MODELS IN A WRAPPER
# Read as a chip reads them: the max model for setup and the min model for hold
set max_model $::env(MAX_MODEL)
set min_model $::env(MIN_MODEL)
require $max_model "max model"
require $min_model "min model"
read_liberty -max $max_model
read_liberty -min $min_model
puts "setup from $max_model (read_liberty -max), hold from $min_model (read_liberty -min)"

# Ports of the models, bit by bit, from their Liberty
foreach side {max min} {
  set source [open [set ${side}_model]]
  set model_text [read $source]
  close $source
  set ports($side) {}
  foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $model_text] {
    if {$name in {VDD VSS}} { continue }
    dict set ports($side) $name $direction
  }
}
set bits $ports(max)
if {[dict size $bits] < 700} { fail "[dict size $bits] ports in $max_model" }
if {[lsort [dict keys $bits]] ne [lsort [dict keys $ports(min)]]} { fail "the min and max models differ in their ports" }

# Every port of the model is a port of the wrapper with the same name
set buses {}
set widths {}
dict for {name direction} $bits {
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
  dict set buses $base $direction
  if {$bit ne "" && (![dict exists $widths $base] || $bit >= [dict get $widths $base])} {
    dict set widths $base [expr {$bit + 1}]
  }
}
set wrapper_file [file rootname $::env(OUTPUT)].v
set out [open $wrapper_file w]
puts $out "module fle_top_wrapper ([join [dict keys $buses] {, }]);"
dict for {base direction} $buses {
  set range [expr {[dict exists $widths $base] ? "\[[expr {[dict get $widths $base] - 1}]:0\] " : ""}]
  puts $out "  $direction $range$base;"
}
puts $out "  fle_top u_top ([join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper_file
link_design fle_top_wrapper
foreach line $clock_lines { eval $line }

# CHIP DERATES
# The chip derates its own cells and nets as our constraints do. The models' arcs already
# carry the top's derates, so the models' own cells are held at 1.0.
foreach line $derate_lines { eval $line }
foreach early_late {-early -late} {
  set_timing_derate $early_late -cell_delay 1.0 [get_lib_cells */fle_top]
}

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

# PORT BUDGETS
# Ideal clocks, so that the model's clock pins see the edge at 0 and its arcs carry the tree.
# An input arrives at the late reference arrival plus its budget and changes at the early
# arrival. An output is required at the late arrival of the next edge less its budget and held
# until the early arrival of the same edge, which is how the timer reads the reference pin in
# the flat top. The ports carry no driving cell, because the input arcs already carry the
# constraints' one, and the outputs carry the constraints' load.
set timed {}
dict for {name direction} $bits {
  dict for {group setting} $groups {
    lassign $setting clock budget_name patterns
    foreach pattern $patterns {
      if {![string match $pattern $name]} { continue }
      set budget [set $budget_name]
      lassign [dict get $reference $clock] late early
      set port [get_ports $name]
      if {$direction eq "input"} {
        set_input_delay -clock $clock -max [expr {$late + $budget}] $port
        set_input_delay -clock $clock -min $early $port
      } else {
        set_output_delay -clock $clock -max [expr {$budget - $late}] $port
        set_output_delay -clock $clock -min [expr {-$early}] $port
        set_load $output_load $port
      }
      dict set timed $name $group
    }
  }
}

# Ports that no arc of the model reaches are left out
set untimed {}
dict for {name group} $timed {
  set direction [dict get $bits $name]
  set paths [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $name]] \
                     : [find_timing_paths -to [get_ports $name]]}]
  if {$paths eq ""} { lappend untimed $name }
}
foreach name $untimed { dict unset timed $name }
puts "ports without a timing arc in the model: [llength $untimed] ([join [lsort -dictionary $untimed] { }])"

# SLACK
dict for {group setting} $groups {
  set inputs {}
  set outputs {}
  dict for {name port_group} $timed {
    if {$port_group ne $group} { continue }
    if {[dict get $bits $name] eq "input"} { lappend inputs [get_ports $name] } else { lappend outputs [get_ports $name] }
  }
  foreach {check delay} {setup max hold min} {
    report_group $group inputs $check [worst [find_timing_paths -from $inputs -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]]
    report_group $group outputs $check [worst [find_timing_paths -to $outputs -path_delay $delay \
      -group_path_count 1000 -endpoint_path_count 1]]
  }
}
