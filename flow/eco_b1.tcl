set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/eco_b1.tcl
source $flow_dir/common.tcl
set_thread_count 8

# BASE DATABASE
# The routed B0 level, which is only read
set round_results $::env(RESULTS_DIR)
set reports $round_results/reports
file mkdir $reports
set level $::env(LEVEL)
set results $::env(ECO_BASE_DIR)
read_level $level 6_final
set results $round_results
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_BASE_DIR)/final.spef }
report_stage eco_before $reports

# START STATE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start {}
set start_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [is_tap $inst]} { continue }
  dict set start [$inst getName] [list [$master getName] [$inst getLocation]]
  incr start_cells
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco start: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# The cells of the base stay where they are: legalisation moves only new and resized cells.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# PATCH
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no master $name" }
  return $master
}

proc center_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

set patch_cells {}
# A cell takes its output net's name with a suffix, because a netlist reader refuses a cell
# and a net of one name.
proc add_cell {master_name name near inputs output_net} {
  global block patch_cells
  set inst [odb::dbInst_create $block [master_of $master_name] ${name}_gate]
  lassign [center_of $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input_terms {}
  foreach term [[$inst getMaster] getMTerms] {
    if {[$term getSigType] ne "SIGNAL"} { continue }
    if {[$term getIoType] eq "OUTPUT"} {
      [$inst findITerm [$term getName]] connect $output_net
    } else {
      lappend input_terms [$term getName]
    }
  }
  if {[llength $input_terms] != [llength $inputs]} {
    error "eco: $master_name has [llength $input_terms] inputs, [llength $inputs] given"
  }
  foreach term [lsort $input_terms] net $inputs {
    [$inst findITerm $term] connect $net
  }
  lappend patch_cells $inst
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# Nets of the reset register's buffer tree with their polarity against the register's value.
# The flop shows only QN, so its own output net is inverted.
proc reset_nets {flop} {
  set found {}
  set queue [list [list [[$flop findITerm QN] getNet] 1]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} { continue }
    dict set found [$net getName] [list $net $inverted]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
  return [dict values $found]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set counter_nets {}
foreach {pattern reset_pattern} [dict get $b1_counters $level] {
  set flops {}
  foreach inst [insts_matching [list $pattern]] {
    regexp $pattern [string map {\\ ""} [$inst getName]] -> bit
    dict set flops $bit $inst
  }
  set expected {}
  for {set bit 0} {$bit < $b1_counter_width} {incr bit} { lappend expected $bit }
  if {[lsort -integer [dict keys $flops]] ne $expected} {
    error "eco: registers [lsort -integer [dict keys $flops]] match $pattern, bits 0 to [expr {$b1_counter_width - 1}] expected"
  }
  set resets [insts_matching [list $reset_pattern]]
  if {[llength $resets] != 1} { error "eco: [llength $resets] registers match $reset_pattern" }
  set bits [lmap bit [lsort -integer [dict keys $flops]] { dict get $flops $bit }]
  set name [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [lindex [regexp -inline {^[^\[]*} [[lindex $bits 0] getName]] 0]] _]
  set name eco_b1_[string trim $name _]
  set center [center_of $bits]

  # Released reset: the net of the reset tree whose driver lies nearest the counter
  set best ""
  foreach entry [reset_nets [lindex $resets 0]] {
    lassign $entry net inverted
    set driver [net_driver $net]
    set span [distance $driver $center]
    if {$best eq "" || $span < [lindex $best 2]} { set best [list $net $inverted $span] }
  }
  lassign $best reset_net reset_inverted span
  puts [format "eco %s: reset from %s (%s), driver %.1f um from the counter" $name [$reset_net getName] \
    [expr {$reset_inverted ? "inverted" : "as the register"}] [expr {double($span) / $dbu}]]
  if {!$reset_inverted} {
    set inverted_net [new_net ${name}_reset_n]
    add_cell $b1_invert_master ${name}_reset_n [list [net_driver $reset_net]] [list $reset_net] $inverted_net
    set reset_net $inverted_net
  }

  # Some bit of each four is 0, some bit of all is 0, and the hold condition
  set any_nets {}
  for {set group 0} {$group < $b1_counter_width / 4} {incr group} {
    set group_bits [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]]
    set net [new_net ${name}_any$group]
    add_cell $b1_any_master ${name}_any$group $group_bits \
      [lmap flop $group_bits { [$flop findITerm QN] getNet }] $net
    lappend any_nets $net
  }
  set any_net [new_net ${name}_any]
  add_cell $b1_any_master ${name}_any $bits $any_nets $any_net
  set hold_net [new_net ${name}_hold]
  add_cell $b1_hold_master ${name}_hold $bits [list $any_net $reset_net] $hold_net

  # Each bit's next state or 1
  foreach flop $bits bit [lsort -integer [dict keys $flops]] {
    set d_term [$flop findITerm D]
    set next_net [$d_term getNet]
    set forced_net [new_net ${name}_next$bit]
    $d_term disconnect
    $d_term connect $forced_net
    add_cell $b1_force_master ${name}_next$bit [list $flop] [list $next_net $hold_net] $forced_net
  }
  dict set counter_nets $name [list [$hold_net getName] [llength $bits]]
}
puts "eco patch: [llength $patch_cells] cells added"

# REPAIR
# As in B0's rounds: hold before setup, with the same restraints on setup repair, and only
# where an endpoint lies below its margin after the patch.
# New nets have no wires until routing, and the base's keep their extracted ones.
set setup_patched [worst_slack -max]
set hold_patched [worst_slack -min]
puts [format "eco patched: setup %.1f ps, hold %.1f ps" $setup_patched $hold_patched]
if {$hold_patched < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization 100
}
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization 100 \
    -skip_pin_swap -skip_last_gasp -skip_gate_cloning -skip_buffer_removal
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# COUNTS
set added 0
set resized 0
set moved 0
set touched 0
set touched_nets {}
set now {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [is_tap $inst]} { continue }
  set name [$inst getName]
  dict set now $name 1
  set changed 0
  if {![dict exists $start $name]} {
    incr added
    set changed 1
  } else {
    lassign [dict get $start $name] start_master start_location
    if {$start_master ne [$master getName]} {
      incr resized
      set changed 1
    }
    if {$start_location ne [$inst getLocation]} {
      incr moved
      set changed 1
    }
  }
  if {$changed} {
    incr touched
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} { dict set touched_nets [$net getName] $net }
    }
  }
}
set removed 0
dict for {name data} $start {
  if {![dict exists $now $name]} { incr removed }
}
incr touched $removed
set share [expr {100.0 * $touched / $start_cells}]
puts [format "eco cells: %d added, %d resized, %d moved, %d removed of %d (%.2f%%)" \
  $added $resized $moved $removed $start_cells $share]

# ROUTING
# The flops whose D pin changed net are among the touched cells' nets through the new gates.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
set top_layer [expr {$level eq "fle_slice" ? $slice_top_layer : $top_top_layer}]
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer $top_layer -droute_end_iter $route_end_iteration -verbose 1

# A round whose wires still break a rule stops here, because extraction of its shorts fails
# later with a message that does not name the route.
set drc_file [open $reports/eco_route_drc.rpt]
set violations [regexp -all {violation type:} [read $drc_file]]
close $drc_file
if {$violations > 0} {
  error "eco route: $violations violations left in $reports/eco_route_drc.rpt"
}

# OUTPUTS
foreach {layer resistance capacitance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
check_antennas -report_file $reports/eco_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $round_results/6_final.odb
write_def $round_results/final.def
write_verilog $round_results/final.v
write_sdc $round_results/final.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $round_results/final.spef
foreach corner {slow fast} { read_spef -corner $corner $round_results/final.spef }
report_stage eco_after $reports

# ROUND RECORD
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set met [expr {$setup_after >= $eco_setup_margin && $hold_after >= $eco_hold_margin}]
puts [format "eco end: setup %.1f ps, hold %.1f ps, margins %s" $setup_after $hold_after \
  [expr {$met ? "met" : "missed"}]]
set record [open $reports/eco_round.txt w]
puts $record "level $level"
puts $record "start $::env(ECO_BASE_DIR)"
puts $record "start_cells $start_cells"
puts $record "patch_cells [llength $patch_cells]"
puts $record "added $added"
puts $record "resized $resized"
puts $record "moved $moved"
puts $record "removed $removed"
puts $record "touched $touched"
puts $record [format "touched_pct %.2f" $share]
puts $record [format "setup_before_ps %.1f" $setup_before]
puts $record [format "hold_before_ps %.1f" $hold_before]
puts $record [format "setup_after_ps %.1f" $setup_after]
puts $record [format "hold_after_ps %.1f" $hold_after]
puts $record "margins_met $met"
close $record
