set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/ir.tcl
source $flow_dir/common.tcl
source $flow_dir/top/feed_points.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count 4

# The router's drop solver read a third of sign-off's drop on this top, fed over the whole M9
# straps with the same powers, so the routed top is analysed from its DEF in the solver that
# sign-off runs. No Liberty is read, because every power comes from the sign-off report, and
# with the kit's views loaded this solver read a drop of 65% on the same grid.
# SLICE CURRENT ALONG ITS STRAPS
# The solver draws a block's current at the middle of each of its supply pin shapes. The
# slice's pins are its M5 straps, the full height of the slice, and its cells draw their
# current all along them through the slice's own grid. Drawn at one node a strap, the whole
# current of the slice would run along the straps to their middles, inside the slice, where
# no cell draws it. So the solver reads a run-time copy of the slice's view in which each
# supply strap is cut into abutting pieces no longer than slice_piece_length, which draws
# the current evenly along the straps. The drop along the straps themselves belongs to the
# slice's share, which the flat run reads (make top-ir-flat).
proc cut_pin_straps {source target piece} {
  set in [open $source]
  set lines [split [read $in] \n]
  close $in
  set out [open $target w]
  set pin ""
  set layer ""
  set straps 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} { set layer $name }
    if {$pin in {VDD VSS} && $layer eq "M5"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set height [expr {$y1 - $y0}]
      if {$height > $piece && $height > $x1 - $x0} {
        set count [expr {int(ceil($height / $piece))}]
        for {set i 0} {$i < $count} {incr i} {
          set bottom [expr {$y0 + $height * $i / $count}]
          set top [expr {$i == $count - 1 ? $y1 : $y0 + $height * ($i + 1) / $count}]
          puts $out [format "%sRECT %s %.4f %s %.4f ;" $indent $x0 $bottom $x1 $top]
        }
        incr straps
        incr pieces $count
        continue
      }
    }
    puts $out $line
  }
  close $out
  if {$straps == 0} { error "$source: no M5 supply strap of the slice to cut" }
  puts [format "slice straps: %d cut into %d pieces of at most %.2f um" $straps $pieces $piece]
}
set slice_lef $results/fle_slice_pieces.lef
cut_pin_straps $::env(SLICE_LEF) $slice_lef $slice_piece_length

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lef_dir/$top_stage_master.lef
read_lef $slice_lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER RESISTANCE
# Set in the technology per square and per cut, as sign-off sets them: the kit's wire values
# at each layer's minimum width, and M8 and M9 at the flow's values.
set layer_resistance {}
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)} $line -> name resistance]} {
    dict set layer_resistance $name $resistance
  }
}
close $rc_file
foreach {name resistance capacitance} $upper_layer_rc {
  dict set layer_resistance $name $resistance
}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ni {ROUTING CUT} || ![dict exists $layer_resistance $name]} { continue }
  set ohms [expr {[dict get $layer_resistance $name] * 1e3}]
  if {[$layer getType] eq "ROUTING"} { set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}] }
  $layer setResistance $ohms
  puts [format "resistance %s: %.3f ohm%s" $name $ohms [expr {[$layer getType] eq "CUT" ? " a cut" : " a square"}]]
}

# INSTANCE POWER
# The sign-off power report gives an SRAM only the power of its Liberty view, and sign-off
# adds the specification's figure per macro to it, so the same is added here.
proc read_instance_power {file_name} {
  global sram_mw
  set in [open $file_name]
  set header [gets $in]
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$file_name: unknown header '$header'"
  }
  set power {}
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage watts
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      error "$file_name: cannot read the line '$line'"
    }
    if {[dict exists $sram_mw $cell]} {
      set watts [expr {$watts + [dict get $sram_mw $cell] * 1e-3}]
    }
    dict set power $name $watts
  }
  close $in
  if {[dict size $power] == 0} { error "$file_name: no instance" }
  return $power
}

set slice_watts 0.0
dict for {name watts} [read_instance_power $::env(SLICE_POWER)] {
  set slice_watts [expr {$slice_watts + $watts}]
}
set top_power [read_instance_power $::env(TOP_POWER)]

# Every instance of the layout must have its line in the report, and every line its instance.
set total_watts 0.0
set top_cell_watts 0.0
set matched 0
set unmatched {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $top_power $name]} {
    lappend unmatched $name
    continue
  }
  incr matched
  set master [[$inst getMaster] getName]
  if {$master eq $top_slice_master} {
    set watts $slice_watts
  } else {
    set watts [dict get $top_power $name]
    set top_cell_watts [expr {$top_cell_watts + $watts}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] instances have no power in $::env(TOP_POWER), the first [lindex $unmatched 0]"
}
if {$matched != [dict size $top_power]} {
  error "[expr {[dict size $top_power] - $matched}] lines of $::env(TOP_POWER) name no instance of the layout"
}

# The total must be sign-off's figure for the workload.
set report_file [open $::env(SIGNOFF_REPORT)]
set report [read $report_file]
close $report_file
if {![regexp {"power_mw": ([0-9.eE+-]+)} $report -> signoff_mw]} {
  error "$::env(SIGNOFF_REPORT): no power figure"
}
set total_mw [expr {$total_watts * 1e3}]
puts [format "power: %.2f mW, of it %d slices at %.2f mW and the top's own cells and SRAMs at %.2f mW; sign-off %.2f mW" \
  $total_mw [llength [macros_of $top_slice_master]] [expr {$slice_watts * 1e3}] [expr {$top_cell_watts * 1e3}] $signoff_mw]
if {abs($total_mw - $signoff_mw) > 0.01} {
  error [format "power %.2f mW differs from sign-off's %.2f mW" $total_mw $signoff_mw]
}

# FEED POINTS
foreach {net offset} [list VDD 0.0 VSS [expr {$feed_pitch / 2}]] {
  write_feed_points $net $offset $results/$net.vsrc
  set in [open $results/$net.vsrc]
  set points {}
  while {[gets $in line] >= 0} {
    set fields [split [string map {" " ""} $line] ,]
    lassign $fields x y size volts
    if {[llength $fields] != 4 || ![string is double -strict $x] || ![string is double -strict $size]} {
      error "$net.vsrc: cannot read the line '$line'"
    }
    lappend points [list $x $y $size]
  }
  close $in
  if {[llength $points] == 0} { error "$net.vsrc: no feed point" }
  dict set feed_points $net $points
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $results/ir_$net.csv \
    -enable_em -em_outfile $results/em_$net.csv
}

# WORST PLACE
# The solver gives one voltage per instance supply pin. A slice's pin stands for all of its
# supply pins and is reported at the slice's centre. Both nets are fed at the supply voltage,
# so VSS is solved as a mirror of a supply and its drop is read the same way.
proc worst_pin {file_name supply {skip_macros 0}} {
  set in [open $file_name]
  gets $in
  set worst {}
  set worst_drop -1.0
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    lassign $fields name terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts]} {
      error "$file_name: cannot read the line '$line'"
    }
    set drop [expr {$supply - $volts}]
    if {$drop <= $worst_drop} { continue }
    if {$skip_macros} {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} { continue }
    }
    set worst_drop $drop
    set worst [list $name $x $y $drop]
  }
  close $in
  if {$worst eq ""} { error "$file_name: no instance" }
  return $worst
}

proc describe {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "?" }
  set master [[$inst getMaster] getName]
  set unit [lindex [split $name .] 0]
  return [expr {$unit eq $name ? $master : "$master in $unit"}]
}

# CURRENT PER FEED POINT
# A point's current is what leaves its square on M9 through the wire pieces that cross the
# square's edge.
proc feed_currents {file_name points} {
  set cells {}
  set index 0
  foreach point $points {
    lassign $point x y size
    for {set i [expr {int(floor(($x - $size) / 4.0))}]} {$i <= int(floor(($x + $size) / 4.0))} {incr i} {
      for {set j [expr {int(floor(($y - $size) / 4.0))}]} {$j <= int(floor(($y + $size) / 4.0))} {incr j} {
        dict lappend cells $i,$j $index
      }
    }
    lappend currents 0.0
    incr index
  }
  set in [open $file_name]
  gets $in
  while {[gets $in line] >= 0} {
    if {![string match *M9* $line]} { continue }
    set fields [split $line ,]
    lassign $fields layer0 x0 y0 layer1 x1 y1 amps
    if {[llength $fields] != 7 || ![string is double -strict $amps]} {
      error "$file_name: cannot read the line '$line'"
    }
    set inside {}
    foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
      set found -1
      set key [expr {int(floor($x / 4.0))}],[expr {int(floor($y / 4.0))}]
      if {$layer eq "M9" && [dict exists $cells $key]} {
        foreach candidate [dict get $cells $key] {
          lassign [lindex $points $candidate] px py size
          if {abs($x - $px) <= $size / 2 && abs($y - $py) <= $size / 2} { set found $candidate }
        }
      }
      lappend inside $found
    }
    lassign $inside first second
    if {$first == $second} { continue }
    foreach candidate $inside {
      if {$candidate >= 0} { lset currents $candidate [expr {[lindex $currents $candidate] + abs($amps)}] }
    }
  }
  close $in
  return $currents
}

set failed {}
set supply_amps [expr {$total_watts / $supply_voltage}]
foreach net {VDD VSS} {
  lassign [worst_pin $results/ir_$net.csv $supply_voltage] name x y drop
  set percent [expr {100.0 * $drop / $supply_voltage}]
  puts [format "drop %s: %.2f%% (%.1f mV of %.2f V) at %s, %s, (%.1f, %.1f)" \
    $net $percent [expr {$drop * 1e3}] $supply_voltage $name [describe $name] $x $y]
  lassign [worst_pin $results/ir_$net.csv $supply_voltage 1] name x y drop
  puts [format "drop %s at a cell of the top: %.2f%% (%.1f mV) at %s, %s, (%.1f, %.1f)" \
    $net [expr {100.0 * $drop / $supply_voltage}] [expr {$drop * 1e3}] $name [describe $name] $x $y]

  set points [dict get $feed_points $net]
  set currents [feed_currents $results/em_$net.csv $points]
  set sum 0.0
  set worst_index 0
  for {set index 0} {$index < [llength $currents]} {incr index} {
    set sum [expr {$sum + [lindex $currents $index]}]
    if {[lindex $currents $index] > [lindex $currents $worst_index]} { set worst_index $index }
  }
  lassign [lindex $points $worst_index] px py
  puts [format "feed %s: %d points, %.1f mA in all against %.1f mA drawn, mean %.2f mA, worst %.2f mA at (%.1f, %.1f)" \
    $net [llength $points] [expr {$sum * 1e3}] [expr {$supply_amps * 1e3}] \
    [expr {$sum * 1e3 / [llength $points]}] [expr {[lindex $currents $worst_index] * 1e3}] $px $py]
  if {abs($sum - $supply_amps) > 0.01 * $supply_amps} {
    error "$net: the feed points deliver [format %.1f [expr {$sum * 1e3}]] mA, not the [format %.1f [expr {$supply_amps * 1e3}]] mA that the cells draw"
  }
  if {$percent > $ir_limit_pct} { lappend failed [format "%s %.2f%%" $net $percent] }
}
if {[llength $failed] > 0} {
  error "drop above the top's share of $ir_limit_pct%: [join $failed {, }]"
}
puts "drop within the top's share of $ir_limit_pct% on both nets"
