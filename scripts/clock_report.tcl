set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set core_period 1111                   ;# the implementation period, the tighter of the two
set skew_fraction 0.05
set skew_floor_ps 30.0

proc fail {message} {
  puts "FAIL clocks $::level: $message"
  exit 1
}

# DESIGN AND VIEWS
if {$database eq "" || ![file readable $database]} { fail "no database of $level after the clock tree" }
set extra_views {}
if {$level eq "fle_top"} {
  foreach corner {slow fast} {
    set view $::env(SLICE_DIR)/fle_slice_$corner.lib
    if {![file readable $view]} { fail "missing slice view $view" }
    dict set extra_views $corner $view
  }
}
read_kit_corners $macro_masters $extra_views
read_db $database

# CLOCK TREE PRESENT
# A register clock pin on the clock port's own net means that no tree was built.
foreach clock_port {core_clk ring_clk} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock_port]]] {
    if {[get_property $pin is_register_clock] && ![get_property [get_cells -of_objects $pin] is_macro]} {
      fail "clock tree not built: [get_full_name $pin] hangs on port $clock_port in [file tail $database]"
    }
  }
}

# TIMING
set ::clock_tree_built 1
set ::env(CORE_PERIOD) $core_period
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set spef [file dirname $database]/final.spef
if {[file tail $database] eq "6_final.odb" && [file readable $spef]} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }
  set wires "extracted ([file tail $spef])"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

# PORT REGISTERS
# Registers that a data port reaches or that reach one. Scan ports are idle in this mode, and
# the top's reset pins feed synchronizers, whose clock arrival sets no budget.
set skipped {scan_* core_clk ring_clk}
if {$level eq "fle_top"} { lappend skipped core_rst_n ring_rst_n }
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set keep 1
  foreach pattern $skipped {
    if {[string match $pattern $name]} { set keep 0 }
  }
  if {!$keep} continue
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
set port_cells {}
foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }

# INSERTION DELAY AND SKEW
# The arrival of a clock pin is taken midway between its early and late arrival, at each
# corner, as the port budgets take it.
set failures 0
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach clock [get_clocks {core_clk ring_clk}] {
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {min($skew_fraction * $period, $skew_floor_ps)}]
  set head "($clock_name ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {![dict exists $port_cells [get_full_name $cell]]} continue
    foreach scene $scenes {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        fail "no arrival of $clock_name at [get_full_name $pin] ($scene)"
      }
      dict lappend arrivals $scene [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  if {[dict size $arrivals] == 0} { fail "no port register on $clock_name" }

  dict for {scene list} $arrivals {
    set times [lmap entry $list { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $list {
      list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]] 0]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "clocks %s %s %s: %d port registers, insertion %.1f to %.1f ps, mean %.1f ps,\
                  skew %.1f ps, farthest %.1f ps from the mean (limit %.1f ps) at %s" \
            $level $clock_name $scene [llength $times] $earliest $latest $mean \
            [expr {$latest - $earliest}] [lindex $worst 0] $limit [lindex $worst 1]]
    if {[lindex $worst 0] > $limit} { incr failures }
  }
}
puts "clocks $level: wires $wires, database [file tail $database]"

if {$failures} { fail "$failures clock and corner pairs over the limit" }
puts "PASS clocks $level"
