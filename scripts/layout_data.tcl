proc check_file {path} {
  if {![file readable $path]} { error "missing input: $path" }
}

# LEF: class and size of every macro and site, as a dict of name to {class width height} in um
proc read_lef_macros {paths} {
  set macros {}
  foreach path $paths {
    check_file $path
    set channel [open $path]
    set name ""
    set line_number 0
    set in_properties 0
    while {[gets $channel line] >= 0} {
      incr line_number
      set words [regexp -all -inline {\S+} $line]
      switch -- [lindex $words 0] {
        PROPERTYDEFINITIONS { set in_properties 1 }
        MACRO {
          if {$in_properties} { continue }
          set name [lindex $words 1]
          set class ""
          set size ""
        }
        SITE {
          # A site outside a macro is kept as a macro of class SITE
          if {$name ne "" || $in_properties} { continue }
          set name [lindex $words 1]
          set class SITE
          set size ""
        }
        CLASS {
          if {$name ne "" && $class ne "SITE"} { set class [string trimright [join [lrange $words 1 end] " "] " ;"] }
        }
        SIZE {
          if {$name eq ""} { continue }
          if {![regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            error "$path:$line_number: unreadable SIZE of $name"
          }
          set size [list $width $height]
        }
        END {
          if {[lindex $words 1] eq "PROPERTYDEFINITIONS"} { set in_properties 0 }
          if {$name ne "" && [lindex $words 1] eq $name} {
            if {$class eq "" || $size eq ""} { error "$path: macro $name lacks CLASS or SIZE" }
            dict set macros $name [concat [list $class] $size]
            set name ""
          }
        }
      }
    }
    close $channel
  }
  if {[dict size $macros] == 0} { error "no MACRO in $paths" }
  return $macros
}

# Count and body of a DEF section, or nothing where the section is absent
proc def_section {text keyword} {
  set start [string first "\n$keyword " $text]
  if {$start < 0} { return {} }
  set end [string first "\nEND $keyword" $text $start]
  if {$end < 0} { error "section $keyword has no END" }
  set head_end [string first ";" $text $start]
  if {![regexp "^\n$keyword (\\d+) $" [string range $text $start [expr {$head_end - 1}]] -> count]} {
    error "unreadable head of section $keyword"
  }
  return [list $count [string range $text [expr {$head_end + 1}] $end]]
}

# DEF: units, rows, components and placement blockages. Statements are read up to their
# semicolon, so that a component written over several lines is read whole.
proc read_def {path} {
  check_file $path
  set channel [open $path]
  set text [read $channel]
  close $channel

  set def [dict create units 0 rows {} components {} blockages {}]
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { error "$path: no UNITS" }
  dict set def units $units

  foreach {-> name site x y orient count step} [regexp -all -inline \
      {\nROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;} $text] {
    dict lappend def rows [list $name $site $x $y $count $step]
  }
  set row_lines [regexp -all {\nROW } $text]
  if {$row_lines != [llength [dict get $def rows]]} {
    error "$path: read [llength [dict get $def rows]] of $row_lines ROW statements"
  }

  lassign [def_section $text COMPONENTS] declared body
  if {$declared eq ""} { error "$path: no COMPONENTS section" }
  set components {}
  foreach statement [lrange [split $body ";"] 0 end-1] {
    set statement [string trim $statement]
    if {![regexp {^- (\S+) (\S+)(.*)$} $statement -> name master rest]} {
      error "$path: unreadable component: [string range $statement 0 80]"
    }
    set status UNPLACED
    set x 0
    set y 0
    set orient N
    regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $rest -> status x y orient
    lappend components [list $name $master $status $x $y $orient]
  }
  if {[llength $components] != $declared} {
    error "$path: COMPONENTS declares $declared and holds [llength $components]"
  }
  dict set def components $components

  lassign [def_section $text BLOCKAGES] declared body
  if {$declared ne ""} {
    foreach statement [lrange [split $body ";"] 0 end-1] {
      set statement [string trim $statement]
      if {[regexp {^- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $statement \
             -> x0 y0 x1 y1]} {
        dict lappend def blockages [list $x0 $y0 $x1 $y1]
      } elseif {![regexp {^- LAYER} $statement]} {
        error "$path: unreadable blockage: $statement"
      }
    }
  }
  return $def
}

# Kind of a master: macro, tap, fill or cell
proc master_kind {macros master} {
  if {![dict exists $macros $master]} { error "master $master is in no LEF" }
  set class [lindex [dict get $macros $master] 0]
  switch -glob -- $class {
    BLOCK*          { return macro }
    "CORE WELLTAP"  { return tap }
    "CORE SPACER"   { return fill }
    CORE*           { return cell }
    default         { error "master $master has class '$class'" }
  }
}
