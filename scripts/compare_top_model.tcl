lassign $argv flat_log wrapper_log tolerance
set label [file rootname [file tail $wrapper_log]]

proc fail {message} {
  global label
  puts "FAIL top model ($label): $message"
  exit 1
}

proc slacks {log_file side} {
  if {![file readable $log_file]} { fail "missing $log_file" }
  set source [open $log_file]
  set text [read $source]
  close $source
  if {[regexp -line {^FAIL .*$} $text line]} { fail "$side session: $line" }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^slack \S+ \S+ (\w+) (inputs|outputs) (setup|hold): ([-\d.]+) ps \((\S+)\)$} \
           $line -> group direction check slack pin]} {
      dict set found [list $group $direction $check] [list $slack $pin]
    }
  }
  return $found
}

set flat [slacks $flat_log flat]
set wrapper [slacks $wrapper_log wrapper]

# Setup is read from the max model and hold from the min model, both against the flat top
# with its derates.
set worst 0
set beyond 0
set compared 0
puts [format "%-7s %-8s %-6s %-6s %12s %12s %8s" group ports check model "flat (ps)" "model (ps)" "diff"]
foreach group {lookup result axi ring} {
  foreach direction {inputs outputs} {
    foreach check {setup hold} {
      set key [list $group $direction $check]
      if {![dict exists $flat $key]} { fail "no flat slack for $key" }
      if {![dict exists $wrapper $key]} { fail "no model slack for $key" }
      set flat_slack [lindex [dict get $flat $key] 0]
      lassign [dict get $wrapper $key] model_slack pin
      set difference [expr {$model_slack - $flat_slack}]
      incr compared
      if {abs($difference) > abs($worst)} { set worst $difference }
      set note ""
      if {abs($difference) > $tolerance} {
        incr beyond
        set note "beyond $tolerance ps"
      }
      puts [format "%-7s %-8s %-6s %-6s %12.2f %12.2f %8.2f %s %s" $group $direction $check \
              [expr {$check eq "setup" ? "max" : "min"}] $flat_slack $model_slack $difference $pin $note]
    }
  }
}
if {$compared != 16} { fail "$compared groups compared, 16 expected" }
if {$beyond > 0} { fail "$beyond port groups differ by more than $tolerance ps" }
puts [format "PASS top model %s: 16 port groups within %s ps of the flat top (largest %.2f ps)" $label $tolerance $worst]
