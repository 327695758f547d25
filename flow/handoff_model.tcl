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
# The written functional constraints of this corner, with their derates and output budgets.
# The driving cell is kept on the data inputs, so that the input arcs carry the slew that the
# budgets assume, and taken off the clock ports: the arcs and the reference arrivals count
# from the clock as it arrives at the model's pin, and a driver there would add its delay.
# Every input is launched at 0 by an ideal edge of its own clock, so that its arcs count from
# the pin. Its delays are rewritten so in the copy, because replacing a delay that names a
# reference pin later in the session crashed OpenROAD's timer (B0, slow corner).
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set reference_clocks {}
foreach {match variable clock} [regexp -all -inline {set (\w+) \[list -clock (\w+) -reference_pin} $text] {
  dict set reference_clocks $variable $clock
}
set sdc_name $output.sdc
set sdc [open $sdc_name w]
set drivers 0
set inputs 0
foreach line [split $text "\n"] {
  if {[regsub {^(\s*set_driving_cell\M.*)\[all_inputs\]\s*$} $line {\1[all_inputs -no_clocks]} line]} {
    incr drivers
  }
  if {[regexp {^set_input_delay \{\*\}\$(\w+) (-max|-min) \S+ (.*)$} $line -> variable delay ports]} {
    set line "set_input_delay -clock [dict get $reference_clocks $variable] $delay 0 $ports"
    incr inputs
  }
  puts $sdc $line
}
close $sdc
if {$drivers != 1} { error "$::env(SDC): $drivers driving cell lines on all inputs, 1 expected" }
if {$inputs == 0} { error "$::env(SDC): no input delay counts from a reference pin" }

set spef $::env(SPEF)
read_spef $spef
source $sdc_name
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set unit [sta::time_ui_sta 1.0]

# PORT REFERENCES
# The budgets count from the reference register's clock pin. The model folds the tree into
# its arcs, so a timer of the model needs that pin's arrival, here with the derates and
# without a port driver.
proc arrival_at {pin_name delay} {
  global unit
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set paths [$vertex path_iterator rise $delay]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\^ \(clock (prop|ideal)\)} [$path tag]]} { lappend times [$path arrival] }
  }
  $paths finish
  if {$times eq ""} { error "no clock arrives at $pin_name" }
  return [expr {($delay eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]) / $unit}]
}
sta::find_timing 1
foreach {clock variable} {core_clk core_reference ring_clk ring_reference} {
  set pattern [format {set %s \[list -clock %s -reference_pin \[get_pins \{([^\}]+)\}} $variable $clock]
  if {![regexp $pattern $text -> pin_name]} { error "$::env(SDC): no reference pin for $clock" }
  puts [format "model reference %s %s: %s, late %.2f ps, early %.2f ps" $corner $clock $pin_name \
          [arrival_at $pin_name max] [arrival_at $pin_name min]]
}

# WRITER'S MODEL
# The writer gives the pins, their capacitance, the arcs that exist and the load axis, but it
# times every arc without the derates and gives each output only its latest path. Its arcs
# are timed again below, and its file serves as the frame of both models.
write_timing_model -library_name fle_top_$corner -cell_name fle_top $output.raw

# The clock tree path groups that the writer adds are taken out, because a timer of the model
# takes them off every check and clock-to-output arc of the port once more. The area line
# gets the semicolon that the writer leaves out.
set source [open $output.raw]
set lines [split [read $source] "\n"]
close $source
set frame {}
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
        lappend frame {*}$group
      }
    }
    continue
  }
  if {[regexp {^(\s*area : [\d.]+)\s*$} $line -> area]} {
    set line "$area;"
    incr area_lines
  }
  lappend frame $line
}
if {$dropped_arcs == 0 || $area_lines != 1} { error "$output.raw: unexpected model layout" }
file delete $output.raw

# Arcs of the frame by pin, and the load axis of the output tables
set input_clocks {}
set output_clocks {}
set pin_name ""
foreach line $frame {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name]} { continue }
  if {[regexp {^\s*direction : (\w+);} $line -> direction]} { continue }
  if {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
    set variable [expr {$direction eq "input" ? "input_clocks" : "output_clocks"}]
    if {![dict exists [set $variable] $pin_name] || $clock ni [dict get [set $variable] $pin_name]} {
      dict lappend $variable $pin_name $clock
    }
  }
}
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} \
        [join $frame "\n"] -> axis]} {
  error "$output.raw: no load axis"
}
set loads [lmap value [split $axis ,] {string trim $value}]

# INPUT ARCS
# A setup arc is the latest data arrival less the earliest clock latency at the capture pin
# plus its setup time, and a hold arc the latest clock latency less the earliest data arrival
# plus the hold time, as the writer forms them. The reset pins have no input delay in the
# constraints and get one here.
dict for {name clocks} $input_clocks {
  foreach clock $clocks { set_input_delay 0 -clock $clock [get_ports $name] }
}
set arcs {}
dict for {name clocks} $input_clocks {
  set port [get_ports $name]
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_from $port -path_delay min_max] {
      if {[$path is_output_delay] || [$path target_clk] eq "NULL"} { continue }
      set clock [get_name [$path target_clk]]
      set arrival [$path data_arrival_time]
      set latency [$path target_clk_delay]
      if {[$path min_max] eq "max"} {
        set key [list $name $clock setup_rising ${rf}_constraint]
        set value [expr {($arrival - $latency + [$path margin]) / $unit}]
      } else {
        set key [list $name $clock hold_rising ${rf}_constraint]
        set value [expr {($latency - $arrival + [$path margin]) / $unit}]
      }
      if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} { dict set arcs $key $value }
    }
  }
}

# OUTPUT ARCS
# Clock to output of the latest and of the shortest path at each load of the axis, with the
# slew at the port.
set outputs [get_ports [dict keys $output_clocks]]
set tables {}
foreach load $loads {
  set_load $load $outputs
  # A changed load is timed wrongly until the parasitics are read again.
  read_spef $spef
  foreach rf {rise fall} {
    foreach path [find_timing_paths -${rf}_to $outputs -path_delay min_max -group_path_count 100000 \
                    -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      set side [$path min_max]
      set clock [get_name [$path target_clk]]
      dict set tables [list $name $clock $side cell_$rf] $load [expr {[$path data_arrival_time] / $unit}]
      dict set tables [list $name $clock $side ${rf}_transition] $load \
        [get_property [get_ports $name] slew_${side}_$rf]
    }
  }
}

# MODELS
# The max model takes the latest clock to output, the min model the shortest. Both carry the
# same setup and hold arcs, and a timer reads the min model only for hold.
foreach side {max min} {
  set lines {}
  set pin_name ""
  set replaced 0
  foreach line $frame {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
    regexp {^\s*related_pin : "([^"]+)";} $line -> clock
    regexp {^\s*timing_type : (\w+);} $line -> timing_type
    regexp {^\s*(\w+)\((scalar|template_1)\) \{} $line -> table
    if {[regexp {^library \(fle_top_\w+\)} $line]} { set line "library (fle_top_${corner}_$side) \{" }
    if {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]} {
      if {$timing_type eq "rising_edge"} {
        set key [list $pin_name $clock $side $table]
        if {![dict exists $tables $key] || [dict size [dict get $tables $key]] != [llength $loads]} {
          error "no $side $table of $pin_name at every load"
        }
        set values [lmap load $loads {format %.5f [dict get $tables $key $load]}]
      } else {
        set key [list $pin_name $clock $timing_type $table]
        if {![dict exists $arcs $key]} { error "no path for the $timing_type $table of $pin_name" }
        set values [list [format %.5f [dict get $arcs $key]]]
      }
      set line "$head[join $values ,]$tail"
      incr replaced
    }
    lappend lines $line
  }
  set sink [open ${output}_$side.lib w]
  puts -nonewline $sink [join $lines "\n"]
  close $sink
  puts "wrote ${output}_$side.lib, $replaced tables"
}

# The writer's own model, for the check's bad input
set sink [open ${output}_writer.lib w]
puts -nonewline $sink [join $frame "\n"]
close $sink
