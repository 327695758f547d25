source [file dirname [info script]]/layout_data.tcl

set slvt_limit 28.0                    ;# percent of cells, at every level and after ECO
set slvt_aim 15.0                      ;# A0

lassign $argv level def_path
set lef_paths [lrange $argv 2 end]
if {$level eq "" || $def_path eq "" || [llength $lef_paths] == 0} {
  puts stderr "usage: slvt_share.tcl LEVEL DEF LEF..."
  exit 2
}

# COUNT
set macros [read_lef_macros $lef_paths]
set def [read_def $def_path]
set cells 0
set slvt 0
set lvt 0
foreach component [dict get $def components] {
  set master [lindex $component 1]
  if {[master_kind $macros $master] ne "cell"} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L $master]} {
    incr lvt
  } else {
    puts stderr "slvt share: $master is neither LVT nor SLVT"
    exit 1
  }
}
if {$cells == 0} {
  puts stderr "slvt share: no standard cells in $def_path"
  exit 1
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share %s: %d SLVT and %d LVT of %d cells, %.2f%% (limit %.0f%%, aim %.0f%%)" \
        $level $slvt $lvt $cells $share $slvt_limit $slvt_aim]
if {$share > $slvt_limit} {
  puts "FAIL slvt share $level: over the limit"
  exit 1
}
puts "PASS slvt share $level"
