# Counts the standard cells that an ECO round added, removed, resized or moved, from the
# base and the patched DEF of one level, and fails above the limit share of the base's cells
# or where the outline or a pin changed.
# Usage: tclsh scripts/eco_counts.tcl LEVEL BASE.def ECO.def [LIMIT_PCT]

lassign $argv level base_def eco_def limit_pct
if {$limit_pct eq ""} { set limit_pct 3.0 }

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

set base [read_components $base_def]
set eco [read_components $eco_def]

# OUTLINE AND PINS
# Both must be the same text in the two DEFs, white space aside.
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
lassign [frozen_text $base_def] base_outline base_pins
lassign [frozen_text $eco_def] eco_outline eco_pins
if {$base_outline ne $eco_outline} {
  puts "FAIL eco cell count: $level outline changed from$base_outline to$eco_outline"
  exit 1
}
if {$base_pins ne $eco_pins} {
  puts "FAIL eco cell count: $level pins changed"
  exit 1
}

# COUNTS
set added 0
set resized 0
set moved 0
set removed 0
set changed 0
dict for {name data} $eco {
  if {![dict exists $base $name]} {
    incr added
    continue
  }
  lassign [dict get $base $name] base_master base_place
  lassign $data eco_master eco_place
  if {$base_master ne $eco_master} { incr resized }
  if {$base_place ne $eco_place} { incr moved }
  if {$base_master ne $eco_master || $base_place ne $eco_place} { incr changed }
}
dict for {name data} $base {
  if {![dict exists $eco $name]} { incr removed }
}
set base_cells [dict size $base]
if {$base_cells == 0} {
  puts "FAIL eco cell count: no standard cells in $base_def"
  exit 1
}
set touched [expr {$added + $changed + $removed}]
set share [expr {100.0 * $touched / $base_cells}]
puts [format "%s: %d standard cells in the base, %d added, %d resized, %d moved, %d removed, %.2f%% touched (limit %.1f%%)" \
  $level $base_cells $added $resized $moved $removed $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL eco cell count: $level touches [format %.2f $share]% of its cells"
  exit 1
}
puts "eco cell count passed for $level"
