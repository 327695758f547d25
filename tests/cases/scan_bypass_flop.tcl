lassign $argv netlist chain_file chain position out

set order {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
  lassign $line number name
  if {$number == $chain} { lappend order [string map {\\ {}} $name] }
}
close $channel
if {$position < 1 || $position >= [llength $order]} { error "chain $chain has no flop $position" }
set bypassed [lindex $order [expr {$position - 1}]]
set next [lindex $order $position]

set channel [open $netlist]
set lines [split [read $channel] "\n"]
close $channel

# Line of the SI connection of an instance, and the net on it
proc scan_input {lines name} {
  set start -1
  set index 0
  foreach line $lines {
    if {[regexp {^\s*\S+\s+\\?(\S+)\s+\(} $line -> instance] && $instance eq $name} {
      set start $index
      break
    }
    incr index
  }
  if {$start < 0} { error "no instance $name" }
  for {set index $start} {$index < $start + 10} {incr index} {
    if {[regexp {\.SI\(([^()]*)\)} [lindex $lines $index] -> net]} { return [list $index $net] }
  }
  error "no SI on $name"
}

lassign [scan_input $lines $bypassed] -> bypassed_net
lassign [scan_input $lines $next] next_index next_net
set edited [string map [list ".SI($next_net)" ".SI($bypassed_net)"] [lindex $lines $next_index]]
lset lines $next_index $edited
puts "bypassed $bypassed: SI of $next now [string trim $bypassed_net]"

set channel [open $out w]
puts -nonewline $channel [join $lines "\n"]
close $channel
