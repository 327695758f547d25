set script_dir [file dirname [info script]]
source $script_dir/layout_data.tcl
source $script_dir/../flow/settings/floorplan.tcl

lassign $argv level def_path
set lef_paths [lrange $argv 2 end]
if {$level eq "" || $def_path eq "" || [llength $lef_paths] == 0} {
  puts stderr "usage: utilization.tcl LEVEL DEF LEF..."
  exit 2
}

set macros [read_lef_macros $lef_paths]
set def [read_def $def_path]
set dbu [dict get $def units]

# KEEP-OUTS
# Macros with their halos and the placement blockages are taken off the rows. The rows should
# already stop at the halos, so a macro overlap is only a guard.
set keep_outs [dict get $def blockages]
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set cell_area 0.0
set tap_area 0.0
set cells 0
foreach component [dict get $def components] {
  lassign $component name master status x y orient
  set kind [master_kind $macros $master]
  lassign [lrange [dict get $macros $master] 1 2] width height
  if {$kind eq "macro"} {
    if {$status eq "UNPLACED"} { error "macro $name is not placed" }
    if {$orient in {E W FE FW}} { lassign [list $height $width] width height }
    lappend keep_outs [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] \
                         [expr {$x + round($width * $dbu) + $halo_x}] \
                         [expr {$y + round($height * $dbu) + $halo_y}]]
  } elseif {$kind eq "tap"} {
    set tap_area [expr {$tap_area + $width * $height}]
  } elseif {$kind eq "cell"} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cells
  }
}

# ROWS
set row_area 0.0
foreach row [dict get $def rows] {
  lassign $row name site x y count step
  if {![dict exists $macros $site]} { error "row $name: site $site is in no LEF" }
  set row_height [expr {round([lindex [dict get $macros $site] 2] * $dbu)}]
  set x_end [expr {$x + $count * $step}]
  set pieces {}
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $y + $row_height || $y1 <= $y} { continue }
    set from [expr {max($x0, $x)}]
    set to [expr {min($x1, $x_end)}]
    if {$to > $from} { lappend pieces [list $from $to] }
  }
  set covered 0
  set reach $x
  foreach piece [lsort -integer -index 0 $pieces] {
    lassign $piece from to
    if {$to <= $reach} { continue }
    incr covered [expr {$to - max($from, $reach)}]
    set reach $to
  }
  set row_area [expr {$row_area + double($x_end - $x - $covered) * $row_height / ($dbu * $dbu)}]
}
if {$row_area <= 0} {
  puts stderr "utilization: no row area in $def_path"
  exit 1
}

# VERDICT
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "utilization %s: %d cells of %.1f um2 (taps %.1f um2) on %.1f um2 of rows, %.1f%%" \
        $level $cells $cell_area $tap_area $row_area $utilization]
if {$level eq "fle_slice"} {
  set low [expr {$routed_utilization - $utilization_tolerance}]
  set high [expr {$routed_utilization + $utilization_tolerance}]
  if {$utilization < $low || $utilization > $high} {
    puts [format "FAIL utilization %s: outside %.1f%% to %.1f%% around the %.0f%% target" \
            $level $low $high $routed_utilization]
    exit 1
  }
  puts [format "PASS utilization %s: within %.1f%% to %.1f%% around the %.0f%% target" \
          $level $low $high $routed_utilization]
} else {
  puts "PASS utilization $level: reported, no band at this level"
}
