set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/settings/platform.tcl
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/pdn.tcl
source $flow_dir/settings/ir.tcl
source $flow_dir/common.tcl
source $flow_dir/top/feed_points.tcl
source $flow_dir/top/flat_def.tcl
set results $::env(RESULTS_DIR)
file mkdir $results
set_thread_count 4
set start [clock seconds]

# BUDGET
# The rail's 3% is the sum of the two levels' locked shares.
proc locked_share {level} {
  global flow_dir
  set file_name [file normalize $flow_dir/../signoff/$level.limits.toml]
  set in [open $file_name]
  set text [read $in]
  close $in
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    error "$file_name: no ir_drop_pct"
  }
  return $share
}
set top_share [locked_share fle_top]
set slice_share [locked_share fle_slice]
set rail_limit [expr {$top_share + $slice_share}]

# PROBES
# A probe is a block without power whose one supply pin is a small square on M5. Placed on a
# landing of the top's grid on a slice strap, it reads the solver's voltage at that node.
set probe_size 24
set probe_lef $results/probes.lef
set out [open $probe_lef w]
puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {net use} {VDD POWER VSS GROUND} {
  set edge [format %.3f [expr {$probe_size / 1000.0}]]
  puts $out "MACRO drop_probe_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $edge BY $edge ;"
  puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;\n        RECT 0 0 $edge $edge ;\n    END\n  END $net"
  puts $out "END drop_probe_$net"
}
puts $out "END LIBRARY"
close $out

# FLAT VIEW
# Every slice's own cells, memories and grid are placed into the top, so that the solver
# draws each cell's current where it stands. No Liberty is read, as in the feed-point check.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macro_masters { read_lef $lef_dir/$macro.lef }
read_lef $probe_lef
set leave_out [expr {[info exists ::env(LEAVE_OUT)] ? $::env(LEAVE_OUT) : ""}]
set slices [write_flat_def $::env(TOP_DEF) $::env(SLICE_DEF) $top_slice_master $results/flat.def $leave_out]
read_def $results/flat.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_names {}
foreach slice $slices { lappend slice_names [lindex $slice 0] }
puts "flat view read after [expr {[clock seconds] - $start}] s"

# LAYER RESISTANCE
# Per square and per cut, as in the feed-point check: the kit's wire values at each layer's
# minimum width, and M8 and M9 at the flow's values.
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
}

# INSTANCE POWER
# Sign-off adds the specification's figure per SRAM to the power of its Liberty view, so the
# same is added here.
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

set slice_power [read_instance_power $::env(SLICE_POWER)]
set top_power [read_instance_power $::env(TOP_POWER)]
set slice_watts 0.0
dict for {name watts} $slice_power {
  set slice_watts [expr {$slice_watts + $watts}]
}
foreach name $slice_names {
  if {![dict exists $top_power $name]} { error "$::env(TOP_POWER): no line for $name" }
}

# Every instance of each slice takes the line of its own name in the slice's report, and every
# other instance its line in the top's report. A line without an instance, or an instance
# without a line, stops the run.
set total_watts 0.0
set top_cell_watts 0.0
set matched {}
set unmatched {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set slash [string first / $name]
  set owner [string range $name 0 [expr {$slash - 1}]]
  if {$slash > 0 && $owner in $slice_names} {
    set local [string range $name [expr {$slash + 1}] end]
    if {![dict exists $slice_power $local]} {
      lappend unmatched $name
      continue
    }
    set watts [dict get $slice_power $local]
  } else {
    if {![dict exists $top_power $name] || $name in $slice_names} {
      lappend unmatched $name
      continue
    }
    set owner top
    set watts [dict get $top_power $name]
    set top_cell_watts [expr {$top_cell_watts + $watts}]
  }
  dict incr matched $owner
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total_watts [expr {$total_watts + $watts}]
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] instances have no power in $::env(SLICE_POWER) or $::env(TOP_POWER), the first [lindex $unmatched 0]"
}
foreach name $slice_names {
  set count [expr {[dict exists $matched $name] ? [dict get $matched $name] : 0}]
  if {$count != [dict size $slice_power]} {
    error "[expr {[dict size $slice_power] - $count}] lines of $::env(SLICE_POWER) name no instance of $name"
  }
}
set count [expr {[dict exists $matched top] ? [dict get $matched top] : 0}]
if {$count != [dict size $top_power] - [llength $slice_names]} {
  error "[expr {[dict size $top_power] - [llength $slice_names] - $count}] lines of $::env(TOP_POWER) name no instance of the layout"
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
  $total_mw [llength $slice_names] [expr {$slice_watts * 1e3}] [expr {$top_cell_watts * 1e3}] $signoff_mw]
if {abs($total_mw - $signoff_mw) > 0.01} {
  error [format "power %.2f mW differs from sign-off's %.2f mW" $total_mw $signoff_mw]
}

# LANDINGS
# The top's V5 vias inside a slice are where the top's grid lands on the slice's M5 pin
# straps. Each must sit on a strap of its own net, and gets a probe.
set probes {}
set probe_count {VDD 0 VSS 0}
set unlanded {}
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set vias {}
  set straps {}
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M5"} { lappend vias [$box getViaXY] }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set master [[ord::get_db] findMaster drop_probe_$net]
  foreach slice $slices {
    lassign $slice slice_name lx ly ux uy
    set slice_straps {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 >= $lx && $sx1 <= $ux && $sy0 >= $ly && $sy1 <= $uy} { lappend slice_straps $strap }
    }
    set count 0
    foreach point $vias {
      lassign $point x y
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} { continue }
      set on_strap 0
      foreach strap $slice_straps {
        lassign $strap sx0 sy0 sx1 sy1
        if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} { set on_strap 1; break }
      }
      if {!$on_strap} {
        lappend unlanded "$net at ([format %.3f [expr {$x / double($dbu)}]], [format %.3f [expr {$y / double($dbu)}]]) in $slice_name"
        continue
      }
      set name drop_probe_${net}_[dict size $probes]
      set probe [odb::dbInst_create $block $master $name]
      $probe setLocation [expr {$x - $probe_size / 2}] [expr {$y - $probe_size / 2}]
      $probe setPlacementStatus FIRM
      [$probe findITerm $net] connect $net_object
      set_pdnsim_inst_power -inst $name -power 0.0
      dict set probes $name $slice_name
      dict incr probe_count $net
      incr count
    }
    puts "landings $net $slice_name: $count on [llength $slice_straps] straps"
    if {$count == 0} { lappend unlanded "$net: no landing in $slice_name" }
  }
}
if {[llength $unlanded] > 0} {
  error "[llength $unlanded] landings of the top's grid find no strap of a slice, the first [lindex $unlanded 0]"
}

# FEED POINTS
foreach {net offset} [list VDD 0.0 VSS [expr {$feed_pitch / 2}]] {
  write_feed_points $net $offset $results/$net.vsrc
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set solve_start [clock seconds]
  analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $results/ir_$net.csv
  puts "solved $net in [expr {[clock seconds] - $solve_start}] s"
}

# FIGURES
# The solver gives one voltage per instance supply pin, probes included, at the node that the
# pin is joined to. Both nets are fed at the supply voltage, so VSS is solved as a mirror of a
# supply and its drop is read the same way. An instance without a voltage stops the run.
proc describe {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { return "?" }
  return [[$inst getMaster] getName]
}

proc percent {drop} {
  global supply_voltage
  return [expr {100.0 * $drop / $supply_voltage}]
}

proc read_voltages {file_name} {
  global supply_voltage
  set in [open $file_name]
  gets $in
  set records {}
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    lassign $fields name terminal layer x y volts
    if {[llength $fields] != 6 || ![string is double -strict $volts] || ![string is double -strict $x] || ![string is double -strict $y]} {
      error "$file_name: cannot read the line '$line'"
    }
    lappend records [list $name $x $y [expr {$supply_voltage - $volts}]]
  }
  close $in
  return $records
}

# A cell's drop inside its slice is taken from the landing nearest to it, searched in bins
# of 5 um ring by ring, one ring past the first found.
set bin_um 5.0
proc nearest_landing {bins slice_name x y} {
  global bin_um
  set bin_x [expr {int(floor($x / $bin_um))}]
  set bin_y [expr {int(floor($y / $bin_um))}]
  set best ""
  set best_distance 1e99
  set last_ring 40
  for {set ring 0} {$ring <= $last_ring} {incr ring} {
    for {set i [expr {$bin_x - $ring}]} {$i <= $bin_x + $ring} {incr i} {
      for {set j [expr {$bin_y - $ring}]} {$j <= $bin_y + $ring} {incr j} {
        if {abs($i - $bin_x) != $ring && abs($j - $bin_y) != $ring} { continue }
        if {![dict exists $bins $slice_name,$i,$j]} { continue }
        foreach landing [dict get $bins $slice_name,$i,$j] {
          lassign $landing name landing_x landing_y drop
          set distance [expr {hypot($x - $landing_x, $y - $landing_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $landing
          }
        }
      }
    }
    if {$best ne "" && $last_ring == 40} { set last_ring [expr {$ring + 1}] }
  }
  if {$best eq ""} { error "no landing of $slice_name near ($x, $y)" }
  return $best
}

set failed {}
set instance_count [llength [$block getInsts]]
foreach net {VDD VSS} {
  set records [read_voltages $results/ir_$net.csv]
  set expected [expr {$instance_count - [dict get $probe_count [expr {$net eq "VDD" ? "VSS" : "VDD"}]]}]
  set names {}
  foreach record $records { dict set names [lindex $record 0] 1 }
  if {[dict size $names] != $expected || [llength $records] != $expected} {
    error "ir_$net.csv: [llength $records] voltages for [dict size $names] of $expected instances"
  }

  # slice pins
  set bins {}
  set worst {}
  foreach record $records {
    lassign $record name x y drop
    if {![dict exists $probes $name]} { continue }
    set slice_name [dict get $probes $name]
    dict lappend bins $slice_name,[expr {int(floor($x / $bin_um))}],[expr {int(floor($y / $bin_um))}] $record
    if {![dict exists $worst pins:$slice_name] || $drop > [lindex [dict get $worst pins:$slice_name] 3]} {
      dict set worst pins:$slice_name $record
    }
    if {![dict exists $worst least:$slice_name] || $drop < [lindex [dict get $worst least:$slice_name] 3]} {
      dict set worst least:$slice_name $record
    }
  }

  # cells
  foreach record $records {
    lassign $record name x y drop
    if {[dict exists $probes $name]} { continue }
    set plain [string map {\\ {}} $name]
    set slash [string first / $plain]
    set owner [string range $plain 0 [expr {$slash - 1}]]
    if {$slash > 0 && $owner in $slice_names} {
      set landing [nearest_landing $bins $owner $x $y]
      set inside [expr {$drop - [lindex $landing 3]}]
      if {![dict exists $worst inside:$owner] || $inside > [lindex [dict get $worst inside:$owner] 0]} {
        dict set worst inside:$owner [list $inside $record $landing]
      }
    } else {
      set owner top
    }
    if {![dict exists $worst cell:$owner] || $drop > [lindex [dict get $worst cell:$owner] 3]} {
      dict set worst cell:$owner $record
    }
  }
  foreach key [concat cell:top {*}[lmap name $slice_names {list cell:$name pins:$name inside:$name}]] {
    if {![dict exists $worst $key]} { error "ir_$net.csv: no figure for [string map {: { of }} $key]" }
  }

  # worst cell, flat
  set flat {{} 0 0 -1.0}
  foreach key [concat cell:top [lmap name $slice_names {list cell:$name}]] {
    if {[lindex [dict get $worst $key] 3] > [lindex $flat 3]} { set flat [dict get $worst $key] }
  }
  lassign $flat name x y drop
  puts [format "flat %s: %.2f%% (%.1f mV of %.2f V) at %s, %s, (%s, %s), limit %s%%" \
    $net [percent $drop] [expr {$drop * 1e3}] $supply_voltage [string map {\\ {}} $name] [describe $name] $x $y $rail_limit]
  if {[percent $drop] > $rail_limit} { lappend failed [format "%s flat %.2f%%" $net [percent $drop]] }

  set pins {{} 0 0 -1.0}
  foreach slice_name $slice_names {
    if {[lindex [dict get $worst pins:$slice_name] 3] > [lindex $pins 3]} {
      set pins [dict get $worst pins:$slice_name]
      set pins_slice $slice_name
    }
  }
  lassign $pins name x y drop
  puts [format "pins %s: %.2f%% (%.1f mV) at %s, %s, (%s, %s), limit %s%%" \
    $net [percent $drop] [expr {$drop * 1e3}] $pins_slice $name $x $y $top_share]
  if {[percent $drop] > $top_share} { lappend failed [format "%s pins %.2f%%" $net [percent $drop]] }

  foreach slice_name $slice_names {
    lassign [dict get $worst cell:$slice_name] name x y drop
    lassign [dict get $worst inside:$slice_name] inside record landing
    lassign $record inside_name inside_x inside_y
    lassign $landing landing_name landing_x landing_y landing_drop
    puts [format "slice %s %s: pins %.2f%% to %.2f%%, worst cell %.2f%% at %s, %s, (%s, %s)" \
      $net $slice_name [percent [lindex [dict get $worst least:$slice_name] 3]] \
      [percent [lindex [dict get $worst pins:$slice_name] 3]] [percent $drop] [string map {\\ {}} $name] \
      [describe $name] $x $y]
    puts [format "inside %s %s: %.2f%% at %s, %s, (%s, %s), from %s at %.2f%%, (%s, %s), limit %s%%" \
      $net $slice_name [percent $inside] [string map {\\ {}} $inside_name] [describe $inside_name] $inside_x $inside_y \
      $landing_name [percent $landing_drop] $landing_x $landing_y $slice_share]
    if {[percent $inside] > $slice_share} { lappend failed [format "%s inside %s %.2f%%" $net $slice_name [percent $inside]] }
  }

  lassign [dict get $worst cell:top] name x y drop
  puts [format "top %s: %.2f%% (%.1f mV) at %s, %s, (%s, %s), limit %s%%" \
    $net [percent $drop] [expr {$drop * 1e3}] [string map {\\ {}} $name] [describe $name] $x $y $top_share]
  if {[percent $drop] > $top_share} { lappend failed [format "%s top cell %.2f%%" $net [percent $drop]] }
}

set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak_kb
close $status
puts [format "run time %d s, peak memory %.1f GB" [expr {[clock seconds] - $start}] [expr {$peak_kb / 1048576.0}]]
if {[llength $failed] > 0} {
  error "drop over its limit: [join $failed {, }]"
}
puts "flat drop within $rail_limit% per rail, $top_share% at the slice pins and the top's cells and $slice_share% inside each slice"
