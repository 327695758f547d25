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
    if {[regexp {^slack \S+ \S+ (\w+) (inputs|outputs) (setup|hold)( underated| derated)?: ([-\d.]+) ps( \((\S+)\))?$} \
           $line -> group direction check derates slack - pin]} {
      dict set found [list $group $direction $check [string trim $derates]] [list $slack $pin]
    }
  }
  return $found
}

set flat [slacks $flat_log flat]
set wrapper [slacks $wrapper_log wrapper]

# The model has one clock-to-output arc per output, the latest path, so output hold is
# reported but not compared.
set worst 0
set beyond 0
set compared 0
puts [format "%-7s %-8s %-6s %12s %12s %12s %8s" group ports check "flat (ps)" "no derate" "model (ps)" "diff"]
foreach group {lookup result axi ring} {
  foreach direction {inputs outputs} {
    foreach check {setup hold} {
      foreach key [list [list $group $direction $check derated] [list $group $direction $check underated]] {
        if {![dict exists $flat $key]} { fail "no flat slack for $key" }
      }
      set model_key [list $group $direction $check ""]
      if {![dict exists $wrapper $model_key]} { fail "no model slack for $model_key" }
      set derated [lindex [dict get $flat [list $group $direction $check derated]] 0]
      set underated [lindex [dict get $flat [list $group $direction $check underated]] 0]
      lassign [dict get $wrapper $model_key] model pin
      set difference [expr {$model - $underated}]
      set note ""
      if {$direction eq "outputs" && $check eq "hold"} {
        set note "not compared"
      } else {
        incr compared
        if {abs($difference) > abs($worst)} { set worst $difference }
        if {abs($difference) > $tolerance} {
          incr beyond
          set note "beyond $tolerance ps"
        }
      }
      puts [format "%-7s %-8s %-6s %12.2f %12.2f %12.2f %8.2f %s %s" $group $direction $check $derated \
              $underated $model $difference $pin $note]
    }
  }
}
if {$compared != 12} { fail "$compared groups compared, 12 expected" }
if {$beyond > 0} { fail "$beyond port groups differ by more than $tolerance ps" }
puts [format "PASS top model %s: 12 port groups within %s ps of the flat top (largest %.2f ps)" $label $tolerance $worst]
