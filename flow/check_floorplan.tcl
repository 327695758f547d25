set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/scan.tcl
source $flow_dir/common.tcl
set level $::env(LEVEL)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
if {$level eq "fle_top"} { read_lef $::env(SLICE_LEF) }
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# PLAN PER LEVEL
if {$level eq "fle_slice"} {
  set top_layer $slice_top_layer
  set planned [list $slice_key_master $slice_key_orient $slice_handle_master $slice_handle_orient \
                 $slice_park_master [list $slice_park_orient]]
} else {
  set top_layer $top_top_layer
  set planned [list $top_slice_master $top_slice_orient $top_stage_master $top_stage_orient]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ROUTING LAYERS
verdict layers:settings [expr {$slice_top_layer eq "M5" && $top_top_layer eq "M7"}] \
  "slice signals to $slice_top_layer, top signals to $top_top_layer"
verdict layers:slice_supply [expr {$slice_strap_layer eq $slice_top_layer}] \
  "slice supply pins on $slice_strap_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} && $level eq "fle_top" ? "M9" : $top_layer}]
      if {[layer_number $layer] > [layer_number $limit]} { lappend high_pins "[$bterm getName]:$layer" }
    }
  }
}
verdict layers:pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above $top_layer [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {$level eq "fle_top"} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} { incr high_wires }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
        incr high_wires
      }
    }
  }
}
verdict layers:wires [expr {$high_wires == 0}] "$high_wires wire shapes above $top_layer"

# MACROS
foreach {master orients} $planned {
  set names [macros_of $master]
  set wrong {}
  foreach name $names orient $orients {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      lappend wrong "$name:[expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]"
    }
  }
  verdict macros:orient:$master [expr {[llength $names] == [llength $orients] && [llength $wrong] == 0}] \
    "[llength $names] of [llength $orients] planned, wrong: $wrong"
}
set rows [$block getRows]
set row_origin [[lindex $rows 0] getBBox]
set site_dbu [[[lindex $rows 0] getSite] getWidth]
set row_dbu [[[lindex $rows 0] getSite] getHeight]
set off_grid {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  set dx [expr {([$box xMin] - [$row_origin xMin]) % $site_dbu}]
  set dy [expr {([$box yMin] - [$row_origin yMin]) % $row_dbu}]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  if {$dx != 0 || $dy != 0 || !$inside} { lappend off_grid [$inst getName] }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set o [$other getBBox]
    if {[$o xMin] < [$box xMax] && [$o xMax] > [$box xMin] && [$o yMin] < [$box yMax] && [$o yMax] > [$box yMin]} {
      lappend overlaps [$inst getName]
    }
  }
}
verdict macros:grid [expr {[llength $off_grid] == 0}] "[llength $macros] macros, off the placement grid or outside the die: $off_grid"
verdict macros:overlap [expr {[llength $overlaps] == 0}] "overlapping: $overlaps"

# KEEP-OUTS
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo_x && [$box xMax] > [$m xMin] - $halo_x &&
        [$box yMin] < [$m yMax] + $halo_y && [$box yMax] > [$m yMin] - $halo_y} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepouts:cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $macro_halo_x x $macro_halo_y um of a macro [lrange $intruders 0 4]"

# PIN SIDES
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
# At the top, the west and south pins stay on the hub's edges and the east pins on the
# east leg below the notch.
if {$level eq "fle_slice"} {
  set sides {* west}
  set reach {west 1e9 south 1e9 east 1e9}
} else {
  set sides {lk0_* west lk1_* west ring_* west scan_* west core_* west axi_* south rs0_* east rs1_* east}
  lassign [macros_of $top_slice_master] - north_slice south_slice
  set hub_top [[[$block findInst $south_slice] getBBox] yMax]
  set hub_east [[[$block findInst $south_slice] getBBox] xMin]
  set notch_y [expr {[[[$block findInst $north_slice] getBBox] yMin] - round($top_core_margin * $dbu)}]
  set reach [list west $hub_top south $hub_east east $notch_y]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} { set wanted $side; break }
  }
  set box [$bterm getBBox]
  set along [expr {$wanted eq "south" ? [$box xMax] : [$box yMax]}]
  if {$wanted eq "" || [edge_of $bterm] ne $wanted || $along > [dict get $reach $wanted]} {
    lappend misplaced "$name:[edge_of $bterm]"
  }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"
if {$level eq "fle_slice"} {
  set touching {}
  foreach macro $macros {
    if {[[$macro getBBox] xMin] - [$die xMin] < $halo_x} { lappend touching [$macro getName] }
  }
  verdict pins:edge_free [expr {[llength $touching] == 0}] "macros on the pin edge: $touching"
}

# UTILIZATION
if {$level eq "fle_slice"} {
  set utilization [report_row_utilization $utilization_target]
  lassign $placed_utilization_band low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the rows, band %s to %s%%" $utilization $low $high]
}

# SCAN CHAINS
# Each chain is followed from its scan input through buffers and inverters, from SI to QN,
# and through its closing scan_en gate, whatever size repair gave it,
# to its scan output.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc next_scan_inputs {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set gate [expr {[string match scan_gate_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]}]
      if {[$iterm isInputSignal] && ([is_repeater $inst] || $gate)} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return 0
}

set chained {}
foreach {chain clock} $scan_chains($level) {
  set port "$scan_in_port\[$chain\]"
  set bterm [$block findBTerm $port]
  set flops 0
  set problem ""
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} { set problem "no $port" }
  while {$problem eq ""} {
    set next [next_scan_inputs $net]
    if {[llength $next] == 0} { break }
    if {[llength $next] > 1} { set problem "fork after $flops flops"; break }
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getName]]} { set problem "loop at [$flop getName]"; break }
    dict set chained [$flop getName] $chain
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$flop getName]]} { set problem "synchronizer stage [$flop getName] in the chain" }
    }
    incr flops
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} { set problem "open QN at [$flop getName]" }
  }
  if {$problem eq "" && ![reaches_port $net "$scan_out_port\[$chain\]"]} {
    set problem "does not reach $scan_out_port\[$chain\]"
  }
  verdict scan:chain$chain [expr {$flops > 0 && $problem eq ""}] "$clock, $flops flops $problem"
}
set unchained {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained [$inst getName]]} { lappend unchained [$inst getName] }
  if {[regexp {^DFF} $master]} {
    set synchronizer 0
    foreach pattern $scan_skip_patterns {
      if {[string match $pattern [$inst getName]]} { set synchronizer 1 }
    }
    if {!$synchronizer} { lappend plain [$inst getName] }
  }
}
verdict scan:coverage [expr {[llength $unchained] == 0 && [llength $plain] == 0}] \
  "[dict size $chained] flops on [expr {[llength $scan_chains($level)] / 2}] chains, [llength $unchained] scan flops off them, [llength $plain] plain flops [lrange $plain 0 2]"
set enable [$block findBTerm $scan_enable_port]
set enable_loads [expr {$enable eq "NULL" || [$enable getNet] eq "NULL" ? -1 : [llength [[$enable getNet] getITerms]]}]
verdict scan:enable_tree [expr {$enable_loads >= 0 && $enable_loads <= $max_fanout}] \
  "$scan_enable_port drives $enable_loads pins directly"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all passed"
