lassign $argv model log shift output

# The worst result output in hold of the good models' wrapper run
set source [open $log]
set text [read $source]
close $source
if {![regexp -line {^slack wrapper \S+ result outputs hold: [-\d.]+ ps \((\S+)\)$} $text -> pin]} {
  puts "no worst result output in hold in $log"
  exit 1
}

# Its clock to output in the min model, rise and fall at every load, moved by the shift
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set in_pin 0
set in_delay 0
set shifted 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
  if {[regexp {^\s*(\w+)\(template_1\) \{} $line -> table]} { set in_delay [expr {$table in {cell_rise cell_fall}}] }
  if {$in_pin && $in_delay && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}]
    set line "$head[join $values ,]$tail"
    incr shifted
  }
  lappend result $line
}
if {$shifted != 2} {
  puts "clock to output of $pin not found in $model"
  exit 1
}
file mkdir [file dirname $output]
set sink [open $output w]
puts -nonewline $sink [join $result "\n"]
close $sink
puts "shifted the clock to output of $pin by $shift ps"
