lassign $argv model log shift output

# The worst AXI input of the good model's wrapper run
set source [open $log]
set text [read $source]
close $source
if {![regexp -line {^slack wrapper \S+ axi inputs setup: [-\d.]+ ps \((\S+)\)$} $text -> pin]} {
  puts "no worst AXI input in $log"
  exit 1
}

# Its setup arc, both tables, later by the shift
set source [open $model]
set lines [split [read $source] "\n"]
close $source
set in_pin 0
set in_setup 0
set shifted 0
set result {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set in_pin [expr {$name eq $pin}] }
  if {$in_pin && [regexp {timing_type : setup_rising;} $line]} { set in_setup 1 }
  if {$in_pin && $in_setup && [regexp {^(\s*values\(")([-\d.]+)("\);)$} $line -> head value tail]} {
    set line "$head[format %.5f [expr {$value + $shift}]]$tail"
    incr shifted
    if {$shifted == 2} { set in_setup 0 }
  }
  lappend result $line
}
if {$shifted != 2} {
  puts "setup arc of $pin not found in $model"
  exit 1
}
file mkdir [file dirname $output]
set sink [open $output w]
puts -nonewline $sink [join $result "\n"]
close $sink
puts "shifted the setup arc of $pin by $shift ps"
