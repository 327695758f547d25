lassign $argv level base_def
set round_defs [lrange $argv 2 end]
if {$level eq "" || $base_def eq ""} {
  puts stderr "usage: eco_counts.tcl LEVEL A0.def ROUND1.def ROUND2.def ..."
  exit 2
}
set limit_pct 3.0                      ;# of the A0 standard cells, all rounds together

# Fill, decap and tap cells and the macros are not counted.
proc counted {master} {
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} $master] && [string match *_ASAP7_75t_* $master]}]
}

# SECTIONS
# A section is cut out by plain string search, which is fast on a top-level DEF.
proc section {text start_word end_word path} {
  set start [string first "\n$start_word " $text]
  set end [string first "\n$end_word" $text $start]
  if {$start < 0 || $end < 0} {
    puts "FAIL eco cell count: no $start_word section in $path"
    exit 1
  }
  return [string range $text [expr {$start + 1}] [expr {$end - 1}]]
}

# COMPONENTS
# A component statement may span several lines, so statements are joined up to their ';'.
proc read_components {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set body [section $text COMPONENTS "END COMPONENTS" $path]
  if {![regexp {^COMPONENTS\s+(\d+)\s*;} $body header declared]} {
    puts "FAIL eco cell count: unparsed COMPONENTS header in $path"
    exit 1
  }
  set body [string range $body [string length $header] end]
  set cells {}
  set found 0
  foreach statement [split [string map {"\n" " "} $body] ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} { continue }
    if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $statement -> name master rest]} {
      puts "FAIL eco cell count: unparsed component in $path: [string range $statement 0 80]"
      exit 1
    }
    incr found
    set place ""
    regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> x y orient
    if {[info exists x]} { set place "$x $y $orient" }
    unset -nocomplain x y orient
    if {[counted $master]} { dict set cells $name [list $master $place] }
  }
  if {$found != $declared} {
    puts "FAIL eco cell count: $path declares $declared components and holds $found"
    exit 1
  }
  return $cells
}

# OUTLINE AND PINS
# Both must be the same text in the A0 and each round's DEF, white space aside.
proc frozen_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\nDIEAREA([^;]*);} $text -> outline]} {
    puts "FAIL eco cell count: no DIEAREA in $path"
    exit 1
  }
  set pins [section $text PINS "END PINS" $path]
  return [list [regsub -all {\s+} $outline " "] [regsub -all {\s+} $pins " "]]
}

# Names of the cells that differ from one DEF to the next, by kind. A cell both resized and
# moved counts under each kind, and once in the share.
proc compare {before after} {
  set counts [dict create added {} resized {} moved {} removed {}]
  dict for {name data} $after {
    if {![dict exists $before $name]} {
      dict lappend counts added $name
      continue
    }
    lassign [dict get $before $name] before_master before_place
    lassign $data after_master after_place
    if {$before_master ne $after_master} { dict lappend counts resized $name }
    if {$before_place ne $after_place} { dict lappend counts moved $name }
  }
  dict for {name data} $before {
    if {![dict exists $after $name]} { dict lappend counts removed $name }
  }
  return $counts
}

proc touched_names {counts} {
  set names {}
  foreach kind {added resized moved removed} {
    foreach name [dict get $counts $kind] { dict set names $name 1 }
  }
  return $names
}

proc count_line {counts base_cells} {
  set touched [dict size [touched_names $counts]]
  return [format "%d added, %d resized, %d moved, %d removed, %d cells (%.2f%%)" \
    [llength [dict get $counts added]] [llength [dict get $counts resized]] \
    [llength [dict get $counts moved]] [llength [dict get $counts removed]] \
    $touched [expr {100.0 * $touched / $base_cells}]]
}

set base [read_components $base_def]
set base_cells [dict size $base]
if {$base_cells == 0} {
  puts "FAIL eco cell count: no standard cells in $base_def"
  exit 1
}
if {[llength $round_defs] == 0} {
  puts "FAIL eco cell count: no round of $level to count"
  exit 1
}
lassign [frozen_text $base_def] base_outline base_pins

# ROUNDS
# Each round against its own start, then every cell that any round touched, counted once.
# A cell that one round adds and a later one removes is still counted.
set start $base
set touched {}
set round 0
foreach round_def $round_defs {
  incr round
  lassign [frozen_text $round_def] round_outline round_pins
  if {$round_outline ne $base_outline} {
    puts "FAIL eco cell count: $level outline changed in round $round from$base_outline to$round_outline"
    exit 1
  }
  if {$round_pins ne $base_pins} {
    puts "FAIL eco cell count: $level pins changed in round $round"
    exit 1
  }
  set cells [read_components $round_def]
  set counts [compare $start $cells]
  puts "$level round $round: [count_line $counts $base_cells]"
  set touched [dict merge $touched [touched_names $counts]]
  set start $cells
}

# TOTAL
set against_base [compare $base $start]
puts "$level final against the base: [count_line $against_base $base_cells]"
set share [expr {100.0 * [dict size $touched] / $base_cells}]
set rounds [expr {$round == 1 ? "1 round" : "$round rounds"}]
puts [format "%s, %s: %d of %d standard cells touched, %.2f%% (limit %.1f%%)" \
  $level $rounds [dict size $touched] $base_cells $share $limit_pct]
if {$share > $limit_pct} {
  puts [format "FAIL eco cell count: %s touches %.2f%% of its cells in %s" $level $share $rounds]
  exit 1
}
puts "eco cell count passed for $level"
