source [file dirname [info script]]/layout_data.tcl

lassign $argv def_path plan_path
if {$def_path eq "" || $plan_path eq ""} {
  puts stderr "usage: pin_plan.tcl DEF PLAN"
  exit 2
}
check_file $def_path
set channel [open $def_path]
set text [read $channel]
close $channel
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { error "$def_path: no UNITS" }

# SIGNAL PINS
# One shape per signal port, with its centre and size in microns. Supply pins are the grid's.
lassign [def_section $text PINS] declared body
if {$declared eq ""} { error "$def_path: no PINS section" }
set lines {}
set supplies 0
foreach statement [lrange [split $body ";"] 0 end-1] {
  set statement [string trim $statement]
  if {![regexp {^- (\S+) } $statement -> name]} { error "$def_path: unreadable pin: $statement" }
  if {[regexp {\+ USE (POWER|GROUND)} $statement]} {
    incr supplies
    continue
  }
  set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement]
  if {[llength $shapes] != 6} { error "$def_path: pin $name has [expr {[llength $shapes] / 6}] shapes" }
  if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\M} $statement -> - x y]} {
    error "$def_path: pin $name is not placed in orientation N"
  }
  lassign $shapes - layer x0 y0 x1 y1
  set centre_x [expr {($x + ($x0 + $x1) / 2.0) / $units}]
  set centre_y [expr {($y + ($y0 + $y1) / 2.0) / $units}]
  set width [expr {double($x1 - $x0) / $units}]
  set height [expr {double($y1 - $y0) / $units}]
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
                   $name $layer $centre_x $centre_y $width $height]
}
if {[llength $lines] + $supplies != $declared} {
  error "$def_path: PINS declares $declared and holds [expr {[llength $lines] + $supplies}]"
}

set channel [open $plan_path w]
puts $channel [join $lines "\n"]
close $channel
puts "pin plan: [llength $lines] signal pins of [file tail $def_path] written to $plan_path"
