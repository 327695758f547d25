# Cells, registers and area of each unit of a synthesized level, for the
# specification's size table: openroad -exit scripts/unit_cells.tcl with
# LEVEL and NETLIST set, and SLICE_LEF at the top.
set script_dir [file dirname [info script]]
source $script_dir/../flow/settings/platform.tcl
read_kit $macro_masters
if {[info exists ::env(SLICE_LEF)]} { read_lef $::env(SLICE_LEF) }
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
set registers {}
set areas {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set path [split [$inst getName] .]
  if {[llength $path] == 1} {
    set unit "(level)"
  } elseif {[lindex $path 0] eq "u_probe" && [string match u_way* [lindex $path 1]] && [llength $path] > 2} {
    set unit [join [lrange $path 0 1] .]
  } else {
    set unit [lindex $path 0]
  }
  dict incr cells $unit
  if {[$master isSequential]} { dict incr registers $unit }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0) + $area}]
}

set total_cells 0
set total_registers 0
set total_area 0.0
puts [format "%-20s %8s %10s %10s" unit cells sequential "area um2"]
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  set flops [expr {[dict exists $registers $unit] ? [dict get $registers $unit] : 0}]
  set area [dict get $areas $unit]
  puts [format "%-20s %8d %10d %10.1f" $unit $count $flops $area]
  incr total_cells $count
  incr total_registers $flops
  set total_area [expr {$total_area + $area}]
}
puts [format "%-20s %8d %10d %10.1f" total $total_cells $total_registers $total_area]
