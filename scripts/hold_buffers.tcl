set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl
source $script_dir/../flow/settings/floorplan.tcl
source $script_dir/../flow/settings/cts.tcl

set label $::env(LABEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set slice_lib $::env(SLICE_LIB)
set slice_lef $::env(SLICE_LEF)
set core_period $::env(CORE_PERIOD)
set out_dir $::env(OUT_DIR)

proc fail {message} {
  puts "FAIL hold buffers $::label: $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file readable $path]} { fail "missing $what: $path" }
}

proc ps {seconds} { expr {$seconds * 1e12} }

# STAGE LISTS
# One list per stage database, in flow order, each written by hold_buffer_list.tcl. A buffer
# belongs to the first stage whose database holds it.
set stages {}
foreach entry $::env(STAGE_LISTS) {
  lassign [split $entry =] stage path
  require $path "buffer list of $stage"
  set handle [open $path]
  set head [gets $handle]
  if {![regexp {^database (\S+) cells (\d+) hold_buffers (\d+)$} $head -> db_name cells count]} {
    fail "unreadable head of $path: $head"
  }
  set names {}
  while {[gets $handle line] >= 0} {
    if {![regexp {^(hold\d+) (\S+) ([\d.]+) (-?\d+) (-?\d+)$} $line -> name master area x y]} {
      fail "unreadable line of $path: $line"
    }
    dict set names $name [list $master $area]
  }
  close $handle
  if {[dict size $names] != $count} { fail "$path lists [dict size $names] buffers, its head $count" }
  lappend stages $stage
  dict set stage_cells $stage $cells
  dict set stage_names $stage $names
}
if {[llength $stages] < 2} { fail "fewer than two stage lists" }

set added_in {}
set previous {}
foreach stage $stages {
  set names [dict get $stage_names $stage]
  set added 0
  set removed 0
  dict for {name info} $names {
    if {![dict exists $previous $name]} {
      incr added
      if {![dict exists $added_in $name]} { dict set added_in $name $stage }
    }
  }
  dict for {name info} $previous {
    if {![dict exists $names $name]} { incr removed }
  }
  dict set stage_added $stage $added
  dict set stage_removed $stage $removed
  set previous $names
}
set last_stage [lindex $stages end]
set final_names [dict get $stage_names $last_stage]

# REPAIR LOGS
# Each stage that runs hold repair must state what it inserted, or that it had nothing to do.
foreach entry $::env(STAGE_LOGS) {
  lassign [split $entry =] stage path
  require $path "log of $stage"
  set handle [open $path]
  set text [read $handle]
  close $handle
  set inserted 0
  set found 0
  foreach {-> count} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} $text] {
    incr inserted $count
    set found 1
  }
  if {!$found && ![regexp {route repair: nothing to repair|eco cells: 0 added} $text]} {
    fail "no hold repair line in $path"
  }
  dict incr stage_inserted $stage $inserted
}

# TIMING SESSION
# Fast corner alone, clocks propagated, the A0 or B0 period, and the sign-off extraction. The
# scan enable is left free, as it was at every hold repair, so that shift paths count too.
require $database "database"
require $spef "parasitics"
require $slice_lib "slice view"
require $slice_lef "slice abstract"
read_kit [list $top_stage_master] FF
read_liberty $slice_lib
read_lef $slice_lef
read_db $database
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $core_period
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set hold_held [worst_slack -min]
unset_case_analysis [get_ports scan_en]
set hold_free [worst_slack -min]

set block [ord::get_db_block]
set in_database 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { incr in_database }
}
if {$in_database != [dict size $final_names]} {
  fail "$in_database hold buffers in [file tail $database], [dict size $final_names] in the $last_stage list"
}

# CLOCK ARRIVALS
# Early arrival of a rising clock at a pin, as the hold check launches, and late, as it captures
proc clock_arrival {pin clock side} {
  global arrival_cache
  set key "[get_full_name $pin] $clock"
  if {![info exists arrival_cache($key)]} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      fail "no arrival of $clock at [get_full_name $pin]: $text"
    }
    set arrival_cache($key) [list $early $late]
  }
  lindex $arrival_cache($key) [expr {$side eq "early" ? 0 : 1}]
}

set references {}
foreach clock {core_clk ring_clk} {
  set words [at_mean_arrival $clock]
  set index [lsearch $words -reference_pin]
  if {$index < 0} { fail "no reference register of $clock" }
  set pin [lindex $words [expr {$index + 1}]]
  dict set references $clock [list [get_full_name $pin] [clock_arrival $pin $clock early] \
                                [mean_clock_arrival $clock]]
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} { return "" }
  get_property [get_cells -of_objects $pin] ref_name
}

proc clock_pin_of {pin clock} {
  global clock_pins
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  set pin_name [expr {$master eq "fle_slice" ? $clock : ($master eq $::top_stage_master ? "clk" : "CLK")}]
  set key "[get_full_name $inst] $pin_name"
  if {![info exists clock_pins($key)]} {
    foreach candidate [get_pins -of_objects $inst] {
      if {[get_property $candidate lib_pin_name] eq $pin_name} { set clock_pins($key) $candidate }
    }
    if {![info exists clock_pins($key)]} { fail "no clock pin $pin_name on [get_full_name $inst]" }
  }
  return $clock_pins($key)
}

proc leaf_net {clock_pin} {
  set net [get_nets -quiet -of_objects $clock_pin]
  expr {$net eq "" ? "" : [get_full_name $net]}
}

# WHERE EACH BUFFER SITS
# Each buffer is judged by the worst hold path through it. Scan links come first, so that a
# chain end at a port or a slice counts as scan, then the top's ports, the memories and the
# slice pins.
set rows {}
set endpoints {}
set untimed {}
foreach name [lsort -dictionary [dict keys $final_names]] {
  set input [get_pins -quiet $name/A]
  set output [get_pins -quiet $name/Y]
  if {$input eq "" || $output eq ""} { fail "no pins A and Y on $name" }
  lassign [dict get $final_names $name] master area
  set stage [dict get $added_in $name]
  set fanout [get_fanout -from $output -endpoints_only]
  if {[catch {find_timing_paths -path_delay min -through $input} ends] || [llength $ends] == 0} {
    lappend untimed $name
    continue
  }
  set path_end [lindex $ends 0]
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set clock [get_name [get_property $path_end endpoint_clock]]
  set slack [get_property $path_end slack]
  set capture [ps [$path_end target_clk_delay]]
  set hold_time [ps [$path_end margin]]
  set crpr [ps [$path_end check_crpr]]
  set start_master [master_of $start]
  set end_master [master_of $end]

  set buffer_delay 0.0
  set own_delay 0.0
  set through {}
  set last_input ""
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    lappend through $pin_name
    if {[regexp {^hold\d+/A$} $pin_name]} { set last_input $arrival }
    if {[regexp {^(hold\d+)/Y$} $pin_name -> on_path] && $last_input ne ""} {
      set buffer_delay [expr {$buffer_delay + $arrival - $last_input}]
      if {$on_path eq $name} { set own_delay [expr {$arrival - $last_input}] }
    }
  }
  set first_arrival [get_property [lindex [get_property $path_end points] 0] arrival]

  set launch_clock [get_name [get_property $path_end startpoint_clock]]
  if {$start_master eq ""} {
    set launch_pin [get_pins [lindex [dict get $references $launch_clock] 0]]
    set launch_net ""
  } else {
    set launch_pin [clock_pin_of $start $launch_clock]
    set launch_net [leaf_net $launch_pin]
  }
  set launch [clock_arrival $launch_pin $launch_clock early]
  set launch_mid [expr {($launch + [clock_arrival $launch_pin $launch_clock late]) / 2.0}]
  set capture_net ""
  set capture_mid $capture
  if {$end_master ne ""} {
    set capture_pin [clock_pin_of $end $clock]
    set capture_net [leaf_net $capture_pin]
    set capture_mid [expr {([clock_arrival $capture_pin $clock early] + [clock_arrival $capture_pin $clock late]) / 2.0}]
  }

  set scan [expr {[regexp {/SI$} $end_name] || [string match scan_* $start_name] ||
                  [string match scan_* $end_name] || [lsearch -regexp $through {^u_slice\d/scan_}] >= 0}]
  if {$scan} {
    set group scan
  } elseif {$start_master eq "" || $end_master eq ""} {
    set group ports
  } elseif {$end_master eq $top_stage_master} {
    set group memories
  } elseif {$start_master eq "fle_slice" || $end_master eq "fle_slice"} {
    set group slices
  } else {
    set group elsewhere
  }
  set unit [lindex [split [expr {$end_master eq "" ? $end_name : [get_full_name [get_cells -of_objects $end]]}] .] 0]

  lappend rows [dict create name $name master $master area $area stage $stage group $group clock $clock \
    start $start_name end $end_name slack $slack buffer_delay $buffer_delay launch $launch \
    own_delay $own_delay capture $capture launch_mid $launch_mid capture_mid $capture_mid crpr $crpr hold_time $hold_time start_delay [expr {$first_arrival - $launch}] \
    launch_net $launch_net capture_net $capture_net \
    same_leaf [expr {$launch_net ne "" && $launch_net eq $capture_net}] unit $unit]
  foreach pin $fanout { dict set endpoints $group [get_full_name $pin] 1 }
}

# BUFFERS
set handle [open $out_dir/buffers.tsv w]
puts $handle [join {buffer cell area_um2 stage group clock startpoint endpoint slack_ps buffer_delay_ps \
  own_delay_ps launch_ps capture_ps crpr_ps hold_time_ps launch_net capture_net} \t]
foreach row $rows {
  puts $handle [join [list [dict get $row name] [dict get $row master] [dict get $row area] [dict get $row stage] \
    [dict get $row group] [dict get $row clock] [dict get $row start] [dict get $row end] \
    [format %.2f [dict get $row slack]] [format %.2f [dict get $row buffer_delay]] \
    [format %.2f [dict get $row own_delay]] \
    [format %.2f [dict get $row launch]] [format %.2f [dict get $row capture]] \
    [format %.2f [dict get $row crpr]] [format %.2f [dict get $row hold_time]] \
    [dict get $row launch_net] [dict get $row capture_net]] \t]
}
close $handle

# SUMMARY
proc stats {values} {
  set count [llength $values]
  if {$count == 0} { return [list 0 0 0 0 0] }
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  set square 0.0
  foreach value $values { set square [expr {$square + ($value - $mean) ** 2}] }
  list $count $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc stat_text {values} {
  lassign [stats $values] count mean sd low high
  format "mean %.1f sd %.1f min %.1f max %.1f" $mean $sd $low $high
}

set report [open $out_dir/report.txt w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "hold buffers $label: [file tail $database], CORE_PERIOD $core_period ps, fast corner, [file tail $spef]"
say [format "worst hold slack: %.2f ps with scan_en held at 0, %.2f ps with scan_en free" $hold_held $hold_free]
dict for {clock reference} $references {
  lassign $reference pin early mean
  say [format "reference %s: %s, early arrival %.1f ps, mean register arrival %.1f ps" $clock $pin $early $mean]
}
foreach stage $stages {
  set inserted [expr {[dict exists $stage_inserted $stage] ? [dict get $stage_inserted $stage] : "-"}]
  say [format "stage %s: %d cells, %d hold buffers, %d new, %d gone, %s inserted by its log" $stage \
         [dict get $stage_cells $stage] [dict size [dict get $stage_names $stage]] \
         [dict get $stage_added $stage] [dict get $stage_removed $stage] $inserted]
}
say "untimed buffers: [llength $untimed] [lrange $untimed 0 9]"

set total_area 0.0
foreach group {ports slices scan memories elsewhere} {
  set members [lmap row $rows { expr {[dict get $row group] eq $group ? $row : [continue]} }]
  set area 0.0
  set by_stage {}
  set by_clock {}
  set by_unit {}
  set by_cell {}
  set paths {}
  foreach row $members {
    set area [expr {$area + [dict get $row area]}]
    dict incr by_stage [dict get $row stage]
    dict incr by_clock [dict get $row clock]
    dict incr by_unit [dict get $row unit]
    dict incr by_cell [dict get $row master]
    dict set paths [dict get $row end] $row
  }
  set total_area [expr {$total_area + $area}]
  set served [expr {[dict exists $endpoints $group] ? [dict size [dict get $endpoints $group]] : 0}]
  say [format "group %s: %d buffers, %.2f um2, %d endpoints served, %d worst-path endpoints" $group \
         [llength $members] $area $served [dict size $paths]]
  say "  stages: $by_stage; clocks: $by_clock; cells: $by_cell"
  say "  units: [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_unit] 0 13]"
  if {![dict size $paths]} continue
  set launch {}
  set capture {}
  set skew {}
  set skew_mid {}
  set crpr {}
  set hold_time {}
  set short 0
  set short_of_margin 0
  set slack {}
  set bare {}
  set start_delay {}
  set same_leaf 0
  set by_end {}
  foreach row $members { dict lappend by_end [dict get $row end] [list [dict get $row own_delay] [dict get $row area]] }
  foreach margin [list 0.0 $hold_margin] {
    set spare_count 0
    set spare_area 0.0
    dict for {end buffers} $by_end {
      set budget [expr {[dict get $paths $end slack] - $margin}]
      foreach buffer [lsort -real -index 0 $buffers] {
        lassign $buffer delay buffer_area
        if {$delay > $budget} break
        set budget [expr {$budget - $delay}]
        incr spare_count
        set spare_area [expr {$spare_area + $buffer_area}]
      }
    }
    dict set spare $margin [list $spare_count $spare_area]
  }
  dict for {end row} $paths {
    lappend launch [dict get $row launch]
    lappend capture [dict get $row capture]
    lappend skew [expr {[dict get $row capture] + [dict get $row crpr] - [dict get $row launch]}]
    lappend crpr [dict get $row crpr]
    lappend skew_mid [expr {[dict get $row capture_mid] - [dict get $row launch_mid]}]
    lappend hold_time [dict get $row hold_time]
    lappend slack [dict get $row slack]
    lappend bare [expr {[dict get $row slack] - [dict get $row buffer_delay]}]
    if {[lindex $bare end] < 0} { incr short }
    if {[lindex $bare end] < $hold_margin} { incr short_of_margin }
    lappend start_delay [dict get $row start_delay]
    incr same_leaf [dict get $row same_leaf]
  }
  say "  launch clock (early): [stat_text $launch]"
  say "  capture clock (late): [stat_text $capture]"
  say "  capture less launch, midway arrivals: [stat_text $skew_mid]"
  say "  clock reconvergence: [stat_text $crpr]"
  say "  capture less launch, after reconvergence: [stat_text $skew]"
  say "  launch clock to first data pin: [stat_text $start_delay]"
  say "  library hold time: [stat_text $hold_time]"
  say "  hold slack: [stat_text $slack]"
  say "  hold slack less the hold buffers' delay: [stat_text $bare]"
  say "  endpoints that miss hold without their buffers: $short, that miss the repair margin of $hold_margin ps: $short_of_margin"
  say "  launch and capture on one leaf net: $same_leaf of [dict size $paths]"
  dict for {margin figures} $spare {
    say [format "  buffers that their worst path could lose and keep %.1f ps: %d, %.2f um2" $margin {*}$figures]
  }

  # Examples: the paths with the most buffer delay, the median and the least
  set ranked [lsort -real -index 1 [lmap {end row} $paths { list $end [dict get $row buffer_delay] }]]
  set count [llength $ranked]
  foreach index [lsort -unique -integer [list [expr {$count - 1}] [expr {$count / 2}] 0]] {
    set row [dict get $paths [lindex $ranked $index 0]]
    say [format "  example %s -> %s (%s): slack %.1f ps, hold buffers %.1f ps, launch %.1f ps,\
                 capture %.1f ps, hold time %.1f ps" [dict get $row start] [dict get $row end] \
           [dict get $row clock] [dict get $row slack] [dict get $row buffer_delay] [dict get $row launch] \
           [dict get $row capture] [dict get $row hold_time]]
  }
}
say [format "total: %d buffers, %.2f um2, %d untimed" [llength $rows] $total_area [llength $untimed]]
close $report

if {[llength $rows] + [llength $untimed] != [dict size $final_names]} { fail "buffers lost in the count" }
puts "PASS hold buffers $label"
