set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl
if {[info exists ::env(LIB_DIR)]} { set lib_dir $::env(LIB_DIR) }

set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set label "flat $mode [expr {[info exists ::env(CORE_PERIOD)] ? "at $::env(CORE_PERIOD) ps" : ""}]"

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

proc require {path what} {
  if {$path eq "" || ![file readable $path]} { fail "missing $what: $path" }
}

# NETLISTS AND PARASITICS
set slice_netlist $::env(SLICE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
require $slice_netlist "slice netlist"
require $top_netlist "top netlist"
if {$parasitics eq "spef"} {
  set slice_spef $::env(SLICE_SPEF)
  set top_spef $::env(TOP_SPEF)
  require $slice_spef "slice SPEF"
  require $top_spef "top SPEF"
} elseif {$parasitics ne "none"} {
  fail "PARASITICS must be spef or none, not $parasitics"
}

read_kit_corners $macro_masters
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier fle_top

# The copies keep their hierarchy, since read_spef -path takes nets that leave by a port only
# then. The clocks are propagated through the trees of both levels once the parasitics are read.
set ::clock_tree_built [expr {$parasitics eq "spef"}]
if {$parasitics eq "spef"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $top_spef
    foreach instance $slice_instances { read_spef -corner $corner -path $instance $slice_spef }
  }
  # A driver whose net has no load (an unused output) has no wire in the SPEF and is left out.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    fail "unreadable annotation report"
  }
  set missing 0
  set unloaded 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^ +(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { fail "unannotated driver $name is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads == 0} {
      incr unloaded
    } else {
      if {$missing < 10} { puts "no parasitics: $name" }
      incr missing
    }
  }
  puts "parasitics: $unloaded unannotated drivers without loads left out"
  if {$missing > 0} { fail "$missing drivers with loads lack parasitics" }
}

# CONSTRAINTS
# The top's SDC of the mode, with the slices' memories derated as the slice SDC derates them,
# since only the top's own memory is named there.
read_sdc constraints/fle_top.$mode.sdc
foreach memory {fakeram_256x128 fakeram7_256x32 fakeram7_64x28} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# SLACK PER CORNER
set failures 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable report { report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1 }
    # One line per path group; the worst of them counts.
    set slacks [lmap {-> value} [regexp -all -inline {(-?\d+\.\d+) \((?:MET|VIOLATED)\)} $report] { set value }]
    if {[llength $slacks] == 0} { fail "no $check slack read at $corner: $report" }
    set slack [tcl::mathfunc::min {*}$slacks]
    puts [format "%s %s %s: worst slack %.1f ps" $label $corner $check $slack]
    if {$slack < 0} { incr failures }
  }
}
puts "$label: parasitics $parasitics, [file tail $slice_netlist] in $slice_instances, [file tail $top_netlist]"
if {$failures} { fail "$failures checks with negative slack in $label" }
puts "PASS flat timing $label"
