set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc $::env(SDC)
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 3}]
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} {
    puts "FAIL path groups: cannot read $path"
    exit 1
  }
}

# DESIGN
# The slow corner alone, as sign-off reads it: both Vt flavours, the memories and, at the top,
# the slice's slow view.
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macro_masters { read_liberty $lib_dir/$macro.lib }
if {$level eq "fle_top"} { read_liberty $::env(SLICE_LIB) }
suppress_message STA 1212
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# GROUPS
# Name, then the start and end of the paths as get_pins or get_cells patterns (- for any)
if {$level eq "fle_slice"} {
  set groups {
    "key memory read to compares"      {cells u_probe.u_way*.gen_slot*.u_key.u_ram} -
    "handle memory read"               {cells u_probe.u_way*.gen_slot*.u_handle.u_ram} -
    "write into key memories"          - {cells u_probe.u_way*.gen_slot*.u_key.u_ram}
    "write into handle memories"       - {cells u_probe.u_way*.gen_slot*.u_handle.u_ram}
    "miss-status compare and allocate" - {cells u_mshr.*}
    "install unit"                     - {cells u_install.*}
    "input ports"                      {inputs} -
    "output ports"                     - {outputs}
  }
} else {
  set groups {
    "request crossbar"                 - {cells u_request_xbar.*}
    "result crossbar"                  - {cells u_result_xbar.*}
    "into the slices"                  - {cells u_slice*}
    "out of the slices"                {cells u_slice*} -
    "ingress and hash"                 - {cells u_ingress*}
    "fetch unit"                       - {cells u_fetch.*}
    "staging memories"                 {cells u_fetch.u_staging*.u_ram} -
    "lookup ports"                     {ports lk*} -
    "result ports"                     - {ports rs*}
    "AXI inputs"                       {ports axi_*} -
    "AXI outputs"                      - {ports axi_*}
  }
}

proc objects {spec} {
  if {$spec eq "-"} { return {} }
  lassign $spec kind pattern
  switch $kind {
    cells   { return [get_cells -quiet $pattern] }
    ports   { return [get_ports -quiet $pattern] }
    inputs  { return [all_inputs -no_clocks] }
    outputs { return [all_outputs] }
  }
}

# REPORT
set core_clock [get_clocks core_clk]
puts "path groups $level at [get_property $core_clock period] ps"
foreach {name from to} $groups {
  set options {}
  if {$from ne "-"} { lappend options -from [objects $from] }
  if {$to ne "-"} { lappend options -to [objects $to] }
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               {*}$options]
  set paths [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths]
  set negative 0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr negative
      set total [expr {$total + $slack}]
    }
  }
  if {![llength $paths]} {
    puts [format "group %-34s no path" $name]
    continue
  }
  set worst [lindex $paths 0]
  puts [format "group %-34s worst %8.1f ps, %5d of %6d endpoints negative, TNS %9.1f ps" $name \
          [get_property $worst slack] $negative [llength $paths] $total]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    puts [format "    %8.1f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -group_path_count $count -fields {slew cap fanout} -digits 1
